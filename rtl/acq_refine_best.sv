// Refine best tap tree

module acq_refine_best
  import acq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic [GROUPS-1:0][20:0]     group_metric,
  input  logic [GROUPS-1:0][2:0]      group_index,
  output logic                        done,
  output logic [6:0]                  best_tap,
  output logic [20:0]                 best_metric
);

  localparam int LEVELS = $clog2(GROUPS);
  localparam int LEAVES = 1 << LEVELS;

  logic [20:0] leaf_metric [LEAVES];
  logic [6:0] leaf_tap [LEAVES];
  logic root_valid;
  logic [20:0] root_metric;
  logic [6:0] root_tap;

  // Pad the leaves with zero metrics, which never win a tie against a lower tap
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    if (leaf < GROUPS) begin : g_group
      assign leaf_metric[leaf] = group_metric[leaf];
      assign leaf_tap[leaf] = 7'(8 * leaf) | 7'(group_index[leaf]);
    end else begin : g_pad
      assign leaf_metric[leaf] = '0;
      assign leaf_tap[leaf] = '0;
    end
  end

  if (LEVELS == 0) begin : g_single
    assign root_valid = start;
    assign root_metric = leaf_metric[0];
    assign root_tap = leaf_tap[0];
  end else begin : g_tree
    // Node n of the heap has children 2n + 1 and 2n + 2, and leaf j is heap entry LEAVES - 1 + j
    logic [20:0] node_metric [LEAVES-1];
    logic [6:0] node_tap [LEAVES-1];
    logic [LEVELS-1:0] valid;

    // Register each level, the right child winning only with a larger metric
    for (genvar node = 0; node < LEAVES - 1; node++) begin : g_node
      logic [20:0] left_metric, right_metric;
      logic [6:0] left_tap, right_tap;

      if (2 * node + 1 >= LEAVES - 1) begin : g_from_leaves
        assign left_metric = leaf_metric[2 * node + 2 - LEAVES];
        assign left_tap = leaf_tap[2 * node + 2 - LEAVES];
        assign right_metric = leaf_metric[2 * node + 3 - LEAVES];
        assign right_tap = leaf_tap[2 * node + 3 - LEAVES];
      end else begin : g_from_nodes
        assign left_metric = node_metric[2 * node + 1];
        assign left_tap = node_tap[2 * node + 1];
        assign right_metric = node_metric[2 * node + 2];
        assign right_tap = node_tap[2 * node + 2];
      end

      always_ff @(posedge clk) begin
        if (right_metric > left_metric) begin
          node_metric[node] <= right_metric;
          node_tap[node] <= right_tap;
        end else begin
          node_metric[node] <= left_metric;
          node_tap[node] <= left_tap;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid[0] <= start;
        for (int level = 1; level < LEVELS; level++) valid[level] <= valid[level-1];
      end
    end

    assign root_valid = valid[LEVELS-1];
    assign root_metric = node_metric[0];
    assign root_tap = node_tap[0];
  end

  // Hold the result of the pass
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      best_tap <= '0;
      best_metric <= '0;
    end else begin
      done <= root_valid;
      if (root_valid) begin
        best_tap <= root_tap;
        best_metric <= root_metric;
      end
    end
  end

endmodule
