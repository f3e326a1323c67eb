Power recovery
==============

Release 1.0 drew 305.1 mW on the workload at the typical corner (runs T30 and P18), and the specification's goal for release 1.1 is at most 255 mW. The SRAMs' views charge every clock edge, so the plan in the specification (section *Power*) stops each SRAM port's clock in the cycles without an access, and each result link entry's clock in the cycles without a write. The runs below built the top with the gates and looked for a clock tree that still meets 4.0 ns of insertion and 0.6 ns of skew. Every figure of insertion and skew is at ``ss_100C_1v60`` on the kit's extraction rules, read by the clock balance step (``flow/clock_balance.tcl``) before the routed repair, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Registers (ns)
     - SRAM pins up to (ns)
     - Outcome
   * - T31
     - SRAM port gates, a request gate for each port's request registers, entry gates
     - not measured
     - not measured
     - tree builder's mean 3.917 ns (T30: 3.229 ns); the balance step stopped on the request registers of the tied-off port 1, whose gate had a constant enable and left them unclocked
   * - T32
     - one request gate for both ports
     - not reached
     - not reached
     - global route failed: 231% at (1890.6, 814.2) um, between ``u_bst1`` and ``u_fft1``
   * - T33
     - request gates dropped
     - 3.306 to 4.740
     - 4.747
     - one trunk net of 0.761 pF behind ``clkbuf_5_6_0_clk_core`` with 0.98 ns of slew; 105 clock nets lost their non-default rule in global routing (T30: 12)
   * - T34
     - T31's gates, tree estimated on the kit's rules
     - not reached
     - not reached
     - tree builder's mean 3.977 ns on the kit's rules, 947 buffers; stopped
   * - T35
     - T33, tree estimated on the kit's rules
     - 3.363 to 4.134
     - 4.227
     - routed repair undid every round (setup -0.478 ns before it)
   * - T36
     - T35 with the balance step sizing up tree cells above late sinks (20 cells)
     - 3.436 to 3.897 planned; 3.395 to 3.952 flat
     - 3.931 flat
     - clock tree meets both limits flat (3.952 ns, 0.557 ns); sign-off setup -0.443 ns, since the routed repair again undid its rounds; power 176.5 mW with the partition counted at 0
   * - T37
     - T36 with 0.3 ns of setup kept through placement
     - not reached
     - not reached
     - tree builder's mean 3.169 ns; stopped after the clock tree when T38 passed
   * - T38
     - T36 with 0.15 ns of setup kept through placement
     - 3.346 to 3.864 planned
     - 3.784 planned
     - routed repair kept its rounds: setup +0.216 ns in the router, sign-off setup +0.287 ns and hold +0.074 ns; one repeater input at 0.789 ns of slew against 0.75

The request registers' gates were dropped after T31 and T34. Each of the 13 gates leads a subtree of 55 flops beside its macro, and the tree builder has to reach the gate early by the subtree's delay. Behind them the builder's mean latency rose by 0.6 ns (T34 against T35), while they save only about 3 mW. The SRAM port gates each drive one macro pin and cost the tree little.

T35 showed why the gated SRAM pins came late. The tree builder balances a gate's clock pin like a register's and puts the gate's own 0.29 to 0.37 ns behind it, and the kit's rules read the heavily loaded upper levels later than the builder estimated (``clkbuf_3_1_0_clk_core``, an ``inv_8``, drove 0.21 pF with 0.48 ns of slew). The balance step now sizes up, for the latest sink, each tree cell above it in turn and keeps the size that brings that sink earliest, until every sink lies within 3.88 ns. In T36 the first three cells, the level-3 inverters of ``clk_core``, brought the SRAM pins 0.19 to 0.25 ns earlier:

.. code-block:: text

   balance: clkbuf_3_1_0_clk_core      to sky130_fd_sc_hd__clkinv_16: u_fft2.u_macro/clk0 from 4.227 to 3.983 ns
   balance: clkbuf_3_0_0_clk_core      to sky130_fd_sc_hd__clkinv_16: u_bst1.u_macro/clk1 from 4.228 to 4.034 ns
   balance: clkbuf_3_2_0_clk_core      to sky130_fd_sc_hd__clkinv_16: u_rep1.u_macro/clk1 from 4.045 to 3.800 ns
   balance: 20 cells sized up; 5902 clock pins on 761 tree cells; registers 3.264 to 3.897 ns (skew 0.634), SRAM pins up to 3.890 ns
   balance: planned 2 cells on 2 branches: registers 3.436 to 3.897 ns (skew 0.461), SRAM pins up to 3.890 ns

In T35 and T36 the routed repair found its fixes on global routes, but each round read worse once routed and was taken back:

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -0.478, total -2.454, hold slack 0.097, pins at or over limits 466.
   [INFO RCX-0912] Round 1 undone: what it won weighs less than what it lost in total slack, hold or limits: setup slack -1.172, ...

The worst path after it ran from the averager to a butterfly (``u_fft.u_averager.pair[90]`` to ``u_fft.u_butterfly0.multiplicand_im[16]``) through a net of 0.47 pF that a ``clkinv_8`` drove with 0.8 ns of slew. Placement had been repaired to 0 ns of setup margin, so the routed repair had half a nanosecond to find in crowded wiring. With 0.15 ns kept through placement (T38) the routed repair started from the same -0.478 ns but kept its rounds and ended with no slew or load miss in its own reading. The sign-off still read one repeater input at 0.789 ns against 0.75 ns, so the routed repair now aims at 0.5 ns.

Power
-----

Power of the top on the workload at the typical corner, from the sign-off's table of instance power, sorted as in the specification's section *Where the power goes*. Release 1.0 is run T30 with P18; T36 is the layout of that row above.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - T36 (mW)
   * - 13 SRAMs by their Liberty
     - 70.7
     - 21.5
   * - 13 SRAMs at 6 mW each
     - 78.0
     - 78.0
   * - refine bank over its refine passes
     - 71.0
     - 71.0 (same layout, run P18)
   * - top's flops
     - 26.6
     - 23.4
   * - top's clock tree and gates
     - 20.5
     - 21.1
   * - top's logic
     - 38.3
     - 32.5
   * - total
     - 305.1
     - 247.5

The release build (run T39, below) gave 248.8 mW: SRAMs 21.5, the 6 mW budget 78.0, the partition 71.0, flops 23.6, clock tree and gates 20.7 and logic 34.0 mW.

The SRAMs gave 49.2 mW, close to the 49.5 mW that the plan expected, and the entries and the quieter read data another 9 mW in flops and logic. The tree's cells draw a little more, since the tree grew from 551 to about 680 buffers. The SRAM figures rest on the kit's typical-only views, which charge a deselected edge like an access, and are estimates. Glitch power is left out, because the activity comes from a simulation without cell delays.

At the top, 3,412 of the 5,874 flops (58.1%) now sit behind a clock gate, against 2,900 (49.4%) in release 1.0, and all 26 SRAM clock pins. In the partition 8,369 of 9,348 flops (89.5%) sit behind its 30 gates, as before (``make gated-share``).

Release build
-------------

``make signoff`` ran on a clean clone of commit e8d1c81 beside the project, with an empty ``build/`` and ``--record``. The partition signed off (P19b, 27 checks, the lock judged). The top (T39) passed 28 checks and failed two:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 56 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  electrical   17 of 19 items passed, 180 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer717/A 0.7899 ns (at most 0.75)
   figures: ... power_mw=248.76 period_ns=10 setup_slack_ns=0.2686 hold_slack_ns=0.074457 ...

The reader of the RTL takes the result link's entry array, written on eight gated clocks, for a memory that no view maps. A packed array avoids that and gives the same netlist but for register names, and the build of that commit (3842a81, run T40) placed differently and failed global routing in the gap between ``u_bst1`` and ``u_fft1`` (151% near (2042.4, 814.2) um). The RTL went back to the form of T39, and both items stay in ``signoff/pending``. The project's own equivalence check proves the last netlist equal to the RTL.

The build's revision B step stopped on a fault of the ECO script, which traced ``result_data[5]`` through an ``inv_2`` and a ``bufinv_8`` and counted one inversion, since an inverting buffer's name starts as a buffer's. After the fix (commit ab5e168), ``make revb``, revision B's sign-off and the remaining own checks ran on the same build (run B8). Revision B added 323 cells and moved 33 (356 of 1,200), kept the clock tree (865 cells, 591 leaves) and met its budgets (setup +0.039 ns), and its sign-off failed on ``rtl`` as above, on ``electrical`` (three repeater inputs up to 0.816 ns) and on ``frozen``, since the repair rebuilt the cones of ``u_result_link.count[1]`` to ``count[3]`` behind ``result_ready``.

Flat over both levels (``checks/clock_tree.sh``, ``checks/flat_timing.sh``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Insertion and skew at ss (ns)
     - Insertion and skew at ff (ns)
     - Setup at ss, hold at ff (ns)
   * - A (T39)
     - 3.914, 0.552
     - 1.427, 0.188
     - +0.269, +0.074
   * - B (B8)
     - 3.917, 0.554
     - 1.428, 0.188
     - +0.039, +0.075

What was not run
----------------

``signoff run --release`` was not run, since items stay open.

T31 to T36 were not taken to sign-off beyond the rows above. No run measured power with glitches or at another corner.
