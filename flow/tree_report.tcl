# Clock tree report of the top

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root checks clock_latency.tcl]
source [file join $root checks view_arcs.tcl]

proc say {text} {
  puts "tree: $text"
  flush stdout
}

foreach lib $::env(TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(TREE_ODB)
read_sdc $::env(TREE_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

# Time on wires estimated as the tree builder estimates them, through the clock tree stage's own hook
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TREE_ESTIMATES_TCL)
estimate_parasitics -placement
worst_slack -max
say "[file tail $::env(TREE_ODB)], wires estimated from placement"

# Rising-edge latency of a pin, midway between early and late
proc middle {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [latency $vertex rise min]
  set late [latency $vertex rise max]
  if {![llength $early] || ![llength $late]} { return {} }
  list [lindex $late 0] [expr {([lindex $early 1] + [lindex $late 1]) / 2}]
}

# Sum up the registers and SRAM pins by clock, leaving out the clock gates and the partition
set partition_pin [get_pins $::env(TREE_PARTITION_PIN)]
set partition_inst [get_full_name [$partition_pin instance]]
array set values {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [$pin instance]] eq $partition_inst} continue
  set cell [[$pin instance] liberty_cell]
  if {[string match *dlclkp* [$cell name]]} continue
  set kind [expr {[string match sky130_sram_* [$cell name]] ? "SRAM pins" : "registers"}]
  set measured [middle $pin]
  if {![llength $measured]} continue
  lappend values([lindex $measured 0],$kind) [lindex $measured 1]
}
foreach key [lsort [array names values]] {
  set list [lsort -real $values($key)]
  set sum 0.0
  foreach value $list { set sum [expr {$sum + $value}] }
  say [format "%-20s %5d  min %.3f  mean %.3f  max %.3f ns" [string map {, " "} $key] [llength $list] [lindex $list 0] \
         [expr {$sum / [llength $list]}] [lindex $list end]]
}

# The partition's registers behind its pin, by the clock tree arcs of its view at the pin's slew
set arcs [view_arcs $::env(TREE_PARTITION_VIEW)]
set pin_latency [lindex [middle $partition_pin] 1]
set slew [get_property $partition_pin slew_max_rise]
set low [expr {$pin_latency + [table_at [dict get $arcs min_clock_tree_path] $slew]}]
set high [expr {$pin_latency + [table_at [dict get $arcs max_clock_tree_path] $slew]}]
say [format "partition pin at %.3f ns, slew %.3f ns; its registers at %.3f to %.3f ns" $pin_latency $slew $low $high]

# List the tree cells from the partition's pin back to the port
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin $partition_pin
set depth 0
while {1} {
  set driver [lindex [get_pins -quiet -of_objects [$pin net] -filter "direction==output"] 0]
  if {$driver eq ""} break
  set inst [$driver instance]
  set name [get_full_name $inst]
  lassign [[$block findInst $name] getLocation] x y
  set fanout [llength [get_pins -quiet -of_objects [$driver net] -filter "direction==input"]]
  say [format "  %-32s %-26s at (%7.1f, %7.1f) um, fanout %3d" $name [get_property $inst ref_name] \
         [expr {$x / double($units)}] [expr {$y / double($units)}] $fanout]
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} { set pin [get_pins -quiet $name/A] }
  if {![llength $pin]} break
  incr depth
}
say "$depth tree cells above the partition's pin"
