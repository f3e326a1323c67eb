# Refine partition pins

source $::env(FLOW_SCRIPTS)/floorplan_sizes.tcl
set pitch 2.76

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

# Place ports eastwards along the south edge
proc place_south_row {names start pitch} {
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Put clock, reset and test pins under the trunk in the middle gap, west of the clock
set clock_x [expr {$middle_gap_x - $partition_x}]
set test_pins [ports_in_order {rst_core_n scan_en test_mode scan_in\\[* scan_out\\[*}]
place_south_row $test_pins [expr {$clock_x - ([llength $test_pins] + 2) * $pitch}] $pitch
place_south_row {clk_core} $clock_x $pitch

# Put the feed from the burst store west of the east gap and the records east of it
set east_x [expr {$east_gap_x - $partition_x}]
set feed_pins [ports_in_order {pass_start nco_step\\[* chip_valid chip word_valid word\\[*}]
set record_pins [ports_in_order {tap_ready pass_done best_tap\\[* best_metric\\[* tap_valid tap_index\\[* tap_i\\[* tap_q\\[*}]
place_south_row $feed_pins [expr {$east_x - ([llength $feed_pins] + 1) * $pitch}] $pitch
place_south_row $record_pins [expr {$east_x + $pitch}] $pitch

set placed [expr {[llength $test_pins] + 1 + [llength $feed_pins] + [llength $record_pins]}]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} { error "pins: $placed of $ports ports placed" }
puts "pins: $ports ports on the south edge, clock at $clock_x um"
