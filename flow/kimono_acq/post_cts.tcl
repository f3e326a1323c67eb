# Top level after the clock tree

# Delay the AXI clock at its root until its registers' mean arrival meets that of the core clock at the slow
# corner, because paths between the two clocks are timed as related clocks. A chain of small clock buffers
# scales with the corners as the trees do, where a delay cell would not.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set axi_pin [[ord::get_db_block] findBTerm clk_axi]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set axi_box [$axi_pin getBBox]
set delay_location [list [expr {double([$axi_box xMin]) / $scale}] [expr {double([$axi_box yMax]) / $scale + 20.0}]]
set core_mean [mean_clock_arrival clk_core slow]
set axi_mean [mean_clock_arrival clk_axi slow]
puts [format "clocks: mean arrival clk_core %.3f ns, clk_axi %.3f ns at the slow corner" $core_mean $axi_mean]
set delays 0
while {$core_mean - $axi_mean > 0.08 && $delays < 40} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [[$axi_pin getNet] getName] \
    -location $delay_location \
    -buffer_name axi_clock_delay -net_name axi_clock_delay_net
  incr delays
  estimate_parasitics -placement
  set axi_mean [mean_clock_arrival clk_axi slow]
}
puts [format "clocks: %d buffers at the root of clk_axi, mean arrival now %.3f ns against %.3f ns" $delays $axi_mean $core_mean]
detailed_placement

# Repair against the port budgets of the built tree
source $::env(FLOW_SCRIPTS)/post_cts.tcl
