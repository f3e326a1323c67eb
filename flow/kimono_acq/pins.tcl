# Top pins on the south edge

source $::env(FLOW_SCRIPTS)/floorplan_sizes.tcl
set block [ord::get_db_block]

# List the ports that match each pattern, in pattern order
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set ordered {}
  foreach pattern $patterns {
    set names [lsort -dictionary [lmap bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $names]} { error "pins: no port matches $pattern" }
    lappend ordered {*}$names
  }
  return $ordered
}

# Pin groups from west to east, with 66 free positions for the result link of revision B
set axi [ports_in_order {
  clk_axi rst_axi_n
  axi_awaddr\\[* axi_awvalid axi_awready axi_wdata\\[* axi_wstrb\\[* axi_wvalid axi_wready
  axi_bresp\\[* axi_bvalid axi_bready axi_araddr\\[* axi_arvalid axi_arready
  axi_rdata\\[* axi_rresp\\[* axi_rvalid axi_rready axi_irq
}]
set code [ports_in_order {code_data\\[* code_valid code_ready}]
set test [ports_in_order {clk_core rst_core_n scan_en test_mode scan_in\\[* scan_out\\[*}]
set sample [ports_in_order {sample_data\\[* sample_valid}]
set result [ports_in_order {result_data\\[* result_valid result_ready}]
set reserved 66
set positions [expr {[llength $axi] + $reserved + [llength $code] + [llength $test] + [llength $sample] + [llength $result]}]
set ports [llength [$block getBTerms]]
if {$positions - $reserved != $ports} { error "pins: [expr {$positions - $reserved}] of $ports ports in the groups" }

# Spread the positions evenly over the core's width
set pitch [expr {$core_width / $positions}]
set x0 [expr {$::env(TOP_MARGIN_X) + $pitch / 2.0}]
set position 0
foreach group [list $axi $reserved $code $test $sample $result] {
  if {[string is integer -strict $group]} {
    incr position $group
    continue
  }
  foreach name $group {
    place_pin -pin_name $name -layer met2 -location [list [expr {$x0 + $position * $pitch}] 0] -force_to_die_boundary
    incr position
  }
}
puts [format "pins: %d ports on the south edge at a pitch of %.2f um, positions %d to %d free" \
  $ports $pitch [llength $axi] [expr {[llength $axi] + $reserved - 1}]]
