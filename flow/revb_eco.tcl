# Revision B of the top

# Read both corners and the routed revision A
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(REVB_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REVB_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set scale [$block getDbUnitsPerMicron]
set out $::env(REVB_DIR)

# Note the cells and nets that revision A holds, the spare cells and their tie nets among them, to hold them again
# after the repairs
set held_in_a {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { dict set held_in_a [$inst getName] 1 }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { dict set held_in_a [$net getName] 1 }
}

# Read the constraints of revision B behind the built tree
# test_mode's paths are left out as in the routed repair of revision A, because every sign-off mode holds it
# constant and its timed paths into the reset bypass would stop the repair; it stays a signal, so that the
# repair mends the slew of its tree (held at 0, one net of it was left at 0.82 ns, run B8).
set ::clock_tree_built 1
foreach sdc $::env(REVB_SDC) {
  read_sdc $sdc
}
set_false_path -from [get_ports test_mode]
# Leave the setup of scan_en's paths out, as the routed repair of revision A does: no sign-off mode times them at
# 100 MHz, and timed so they read about -4 ns (run B6), which weighed on every repair round's total slack
set_false_path -setup -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Aim below the constraints' slew limit, as the routed repair of revision A does
set_max_transition $::env(REVB_MAX_TRANSITION) [current_design]

proc micron {value} {
  return [expr {double($value) / $::scale}]
}

proc dbu {value} {
  return [expr {round($value * $::scale)}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_repeater {inst} {
  return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

# An inverting buffer (bufinv) inverts too, though its name starts as a buffer's
proc is_inverter {inst} {
  return [regexp {^sky130_fd_sc_hd__(inv|clkinv|bufinv)} [[$inst getMaster] getName]]
}

proc signal_pin {iterms direction} {
  foreach iterm $iterms {
    if {[$iterm is${direction}Signal]} {
      return $iterm
    }
  }
  return ""
}

proc output_of {inst} {
  return [signal_pin [$inst getITerms] Output]
}

proc input_of {inst} {
  return [signal_pin [$inst getITerms] Input]
}

proc driver_of {net} {
  return [signal_pin [$net getITerms] Output]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Count the slack of the result link and the whole design
proc report_figures {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set result_slack [get_property [lindex [find_timing_paths -from [get_ports result_ready] -path_delay max] 0] slack]
  set output_slack [get_property [lindex [find_timing_paths -to [get_ports {result_data* result_valid}] -path_delay max] 0] slack]
  set sample_slack [get_property [lindex [find_timing_paths -from [get_ports {sample_data* sample_valid}] -path_delay max] 0] slack]
  report_checks -path_delay max -group_path_count 10 -format end >> $::out/figures.rpt
  puts [format "revb: %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns, result_ready %.3f ns, result outputs %.3f ns, sample inputs %.3f ns" \
    $label $setup $tns $hold $result_slack $output_slack $sample_slack]
}

# Trace the clock trees from the clock ports through repeaters and clock gates
set clock_cells {}
set clock_nets {}
set leaves {}
set pending {}
foreach port {clk_core clk_axi} {
  lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] $net
  set sinks 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $inst] || ([regexp {dlclkp} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      dict set clock_cells [$inst getName] $inst
      set output [[output_of $inst] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
      if {[regexp {dlclkp} $master]} { incr sinks }
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves [$net getName]
  }
}
puts "revb: clock trees of [dict size $clock_cells] cells, [dict size $clock_nets] nets and [llength $leaves] leaves"

# Keep the trees as they are: the repair may not size them and the router may not move their wires
set_dont_touch [dict keys $clock_cells]
set_dont_touch [dict keys $clock_nets]

# Measure the leaf loads of revision A
proc leaf_loads {} {
  set loads {}
  foreach leaf $::leaves {
    sta::with_output_to_variable report {
      report_net -corner slow -digits 5 $leaf
    }
    if {![regexp {Total capacitance:\s*(?:[0-9.]+-)?([0-9.]+)} $report -> load]} {
      error "revb: no load reported for leaf $leaf"
    }
    dict set loads $leaf $load
  }
  return $loads
}
extract_parasitics -for_timing -ext_model_file $rules
set loads_before [leaf_loads]
report_figures "revision A at the revision B budgets"

# Note the connections of every net, to find the nets that the ECO touches
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]/[[$bterm getBBox] xMin]"
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set signatures [$net getName] [net_signature $net]
}
set start_masters {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Find the slot from the pin order: the free positions lie between the last AXI4-Lite pin and the first
# code link pin
set result_ports {}
foreach index [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp {^result_data\[(\d+)\]$} [$bterm getName] -> index]} continue
  set index
}]] {
  lappend result_ports "result_data\[$index\]"
}
lappend result_ports result_valid result_ready
if {[llength $result_ports] != 66} {
  error "revb: [llength $result_ports] result ports, not 66"
}
proc pin_center {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set west [lindex [pin_center axi_irq] 0]
set east [lindex [pin_center {code_data[0]}] 0]
set pitch [expr {($east - $west) / 67.0}]
set occupied 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set x [lindex [pin_center [$bterm getName]] 0]
  if {$x > $west + 1.0 && $x < $east - 1.0} { incr occupied }
}
if {$occupied} {
  error "revb: $occupied pins already in the slot between axi_irq and code_data\[0\]"
}
puts [format "revb: slot from x %.2f to %.2f um, pitch %.3f um" $west $east $pitch]

# Take each output off its old repeaters, and remove the repeaters that then drive nothing
proc sweep_dead {net} {
  set removed 0
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![is_repeater $inst]} break
    set input [[input_of $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

set removed_cells 0
set sources {}
foreach port [lrange $result_ports 0 end-1] {
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $port_net]
  set inversions 0
  set net $port_net
  while {[is_repeater [$driver getInst]]} {
    incr inversions [is_inverter [$driver getInst]]
    set net [[input_of [$driver getInst]] getNet]
    set driver [driver_of $net]
  }
  set flop [$driver getInst]
  if {[string first "u_result_link.$port" [string map {\\ ""} [$flop getName]]] != 0 || [[$driver getMTerm] getName] ne "Q" || $inversions % 2} {
    error "revb: $port is driven from [$flop getName]/[[$driver getMTerm] getName] through $inversions inverters"
  }
  dict set sources $port [list $net $flop]
  set last [driver_of $port_net]
  set last_net $port_net
  if {$last ne "" && [is_repeater [$last getInst]]} {
    set dead [odb::dbNet_create $block "revb_dead_[$port_net getId]"]
    $last connect $dead
    incr removed_cells [sweep_dead $dead]
  }
  foreach iterm [$port_net getITerms] {
    error "revb: $port also drives [[$iterm getInst] getName]"
  }
}

# Take result_ready off its input buffers, and drop the diodes at its old pin
set ready_net [[$block findBTerm result_ready] getNet]
set ready_loads {}
set pending [list $ready_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[regexp {__diode_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr removed_cells
    } elseif {[is_repeater $inst] && ![is_inverter $inst]} {
      lappend pending [[output_of $inst] getNet]
    } else {
      lappend ready_loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
foreach load $ready_loads {
  set inst [$block findInst [lindex $load 0]]
  set iterm [$inst findITerm [lindex $load 1]]
  set old [$iterm getNet]
  $iterm disconnect
  incr removed_cells [sweep_dead $old]
}

# Move each gate of result_ready beside the logic that it feeds, and take out the inverter pairs that carried
# its output back from the old pin
set moved_cells {}
foreach load $ready_loads {
  set gate [$block findInst [lindex $load 0]]
  set output [[output_of $gate] getNet]
  set repeaters {}
  set far_loads {}
  set pending [list [list $output 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend repeaters $inst
        lappend pending [list [[output_of $inst] getNet] [expr {($parity + [is_inverter $inst]) % 2}]]
      } elseif {![regexp {__diode_} [[$inst getMaster] getName]]} {
        lappend far_loads [list $iterm $parity]
      }
    }
  }
  if {[llength $repeaters] && [llength [lsearch -all -index 1 $far_loads 1]] == 0} {
    foreach far $far_loads {
      set iterm [lindex $far 0]
      set old [$iterm getNet]
      $iterm connect $output
      incr removed_cells [sweep_dead $old]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach far $far_loads {
    lassign [inst_center [[lindex $far 0] getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $far_loads]} {
    set x [expr {$sum_x / [llength $far_loads]}]
    set y [expr {$sum_y / [llength $far_loads]}]
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    lappend moved_cells [$gate getName]
    puts [format "revb: %s moves to (%.0f, %.0f) beside %d loads" [$gate getName] $x $y [llength $far_loads]]
  }
}
puts "revb: removed $removed_cells cells that served only the result ports; result_ready has [llength $ready_loads] loads"

# Move the 66 pins into the slot in their order
set layer [[lindex [[lindex [[$block findBTerm result_ready] getBPins] 0] getBoxes] 0] getTechLayer]
set position 0
foreach port $result_ports {
  set net [[$block findBTerm $port] getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  place_pin -pin_name $port -layer [$layer getName] -location [list [expr {$west + ($position + 1) * $pitch}] 0] \
    -force_to_die_boundary
  incr position
}
puts [format "revb: result_data\[0\] at x %.2f um, result_ready at x %.2f um" \
  [lindex [pin_center {result_data[0]}] 0] [lindex [pin_center result_ready] 0]]

# Place a chain of repeaters evenly along an L-shaped route from one point to another through the port band
set lowest_macro inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set lowest_macro [expr {min($lowest_macro, [micron [[$inst getBBox] yMin]])}]
  }
}
set core_bottom [micron [[$block getCoreArea] yMin]]
set band_y [expr {($core_bottom + $lowest_macro) / 2.0}]
puts [format "revb: port band from y %.2f to %.2f um, chains along y %.2f um" $core_bottom $lowest_macro $band_y]
set segment $::env(REVB_SEGMENT)
set buffer_master [$db findMaster $::env(REVB_BUFFER)]
set new_cells {}
proc add_buffer {name net x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  [$inst findITerm A] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $name
  set output [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm X] connect $output
  return $output
}

proc route_points {from_x from_y to_x to_y count} {
  set first [expr {abs($from_y - $::band_y)}]
  set second [expr {abs($to_x - $from_x)}]
  set third [expr {abs($to_y - $::band_y)}]
  set length [expr {$first + $second + $third}]
  set points {}
  for {set k 0} {$k < $count} {incr k} {
    set distance [expr {$length * $k / double($count)}]
    if {$distance <= $first} {
      set y [expr {$from_y + ($::band_y > $from_y ? 1 : -1) * $distance}]
      lappend points [list $from_x $y]
    } elseif {$distance <= $first + $second} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($distance - $first)}]
      lappend points [list $x $::band_y]
    } else {
      set y [expr {$::band_y + ($to_y > $::band_y ? 1 : -1) * ($distance - $first - $second)}]
      lappend points [list $to_x $y]
    }
  }
  return [list $length $points]
}

# Drive each output from its flop's Q net through a new chain
set longest 0
foreach port [lrange $result_ports 0 end-1] {
  lassign [dict get $sources $port] net flop
  lassign [inst_center $flop] flop_x flop_y
  lassign [pin_center $port] pin_x pin_y
  set estimate [lindex [route_points $flop_x $flop_y $pin_x $pin_y 1] 0]
  set count [expr {max(1, int(ceil($estimate / $segment)))}]
  lassign [route_points $flop_x $flop_y $pin_x $pin_y $count] length points
  set longest [expr {max($longest, $length)}]
  set name [regsub -all {[\[\]]} "revb_${port}" {_}]
  set stage 0
  foreach point $points {
    set net [add_buffer "${name}_$stage" $net {*}$point]
    incr stage
  }
  set port_net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  $driver connect $port_net
  odb::dbNet_destroy $net
}
puts [format "revb: output chains placed, longest route %.0f um" $longest]

# Drive result_ready's loads from the new pin through a chain that ends at their centre
set sum_x 0.0
set sum_y 0.0
foreach load $ready_loads {
  lassign [inst_center [$block findInst [lindex $load 0]]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set load_x [expr {$sum_x / [llength $ready_loads]}]
set load_y [expr {$sum_y / [llength $ready_loads]}]
lassign [pin_center result_ready] pin_x pin_y
set estimate [lindex [route_points $pin_x $pin_y $load_x $load_y 1] 0]
set count [expr {max(1, int(ceil($estimate / $segment)))}]
lassign [route_points $pin_x $pin_y $load_x $load_y $count] length points
set net $ready_net
set stage 0
foreach point [concat $points [list [list $load_x $load_y]]] {
  set net [add_buffer "revb_result_ready_$stage" $net {*}$point]
  incr stage
}
foreach load $ready_loads {
  [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]] connect $net
}
puts [format "revb: result_ready chain of %d buffers over %.0f um to (%.0f, %.0f)" $stage $length $load_x $load_y]
puts "revb: [llength $new_cells] buffers added"

# Legalize only new and resized cells, with every other cell locked where it stands
proc legalize {} {
  set unlocked 0
  set statuses {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_masters $name] && [dict get $::start_masters $name] eq [[$inst getMaster] getName]
        && $name ni $::moved_cells} {
      if {[$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "FIRM"} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr unlocked
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  dict for {name status} $statuses {
    [$::block findInst $name] setPlacementStatus $status
  }
  puts "revb: legalized $unlocked new or resized cells"
}
legalize

# Destroy the wires of every net whose pins changed since revision A
proc destroy_touched_wires {} {
  set touched 0
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::signatures $name] && [dict get $::signatures $name] eq [net_signature $net]} continue
    if {[dict exists $::clock_nets $name]} {
      error "revb: the pins of clock net $name changed"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "revb: $touched nets touched"
}
destroy_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_figures "pins moved, global routes"
report_checks -path_delay max -from [get_ports result_ready] -fields {cap slew fanout} -digits 3 > $out/result_ready_moved.rpt

# Hold every cell but the gates on paths from result_ready and the sample inputs, and the new chains, so that
# the repairs change nothing else. The sample inputs' budget tightens to 5.0 ns as well: on the layout of run
# T30, revision A's repair had left sample_valid 4.6 ns of buffers to its register, 0.39 ns over that budget
# (run B6). The registers are held too, because a resized flop changes its leaf's load and a moved one its clock
# wire. The side gates of these cones stay held as well: freed, they were resized for register paths that read
# late only on global routes, and their nets were routed again at the crowded corner of u_fft1, where the router
# never closed (run B12).
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
set ports [get_ports {result_ready sample_data* sample_valid}]
set endpoints [get_fanout -from $ports -endpoints_only]
set on_paths {}
foreach cell [get_fanout -from $ports -only_cells] {
  if {[get_full_name $cell] eq ""} continue
  dict set on_paths [[sta::sta_to_db_inst $cell] getName] 1
}
set free 0
set side 0
foreach cell [get_fanin -to $endpoints -only_cells] {
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $clock_cells [$inst getName]] || [[$inst getMaster] isSequential]} continue
  if {![dict exists $on_paths [$inst getName]]} {
    incr side
    continue
  }
  $inst setDoNotTouch 0
  incr free
}
foreach name [concat $new_cells $moved_cells] {
  [$block findInst $name] setDoNotTouch 0
  incr free
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set held 1
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      set held 0
      break
    }
  }
  if {$held} {
    $net setDoNotTouch 1
  }
}
puts "revb: $free cells free for repair, $side side gates of their cones held, [llength [get_pins $endpoints]] endpoints behind result_ready and the sample inputs"

# Repair the result link on global routes before anything is routed in detail
global_route -start_incremental
source $::env(REVB_GLOBAL_REPAIR_TCL)
legalize
destroy_touched_wires
global_route -end_incremental
estimate_parasitics -global_routing
report_figures "repaired on global routes"
report_checks -path_delay max -from [get_ports result_ready] -fields {cap slew fanout} -digits 3 > $out/result_ready_global.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Repair setup, hold, slew and load on extracted wires, routing each round again, by the router's own step
extract_parasitics -for_timing -ext_model_file $rules
report_figures "routed in detail"
source $::env(REVB_REPAIR_TCL)

# Free the held cells and nets again, all but the clock trees and what revision A held
foreach inst [$block getInsts] {
  if {![dict exists $clock_cells [$inst getName]] && ![dict exists $held_in_a [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {![dict exists $clock_nets [$net getName]] && ![dict exists $held_in_a [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# Repair antennas of the new wires before fill
set antennas [check_antennas -report_file $out/antennas.log]
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 15
  detailed_route -output_drc $out/antenna_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $out/antennas.log]
}

# Fill the gaps, connect the supplies and write
filler_placement $::env(FILL_CELLS)
global_connect
write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc

# Check what was written
extract_parasitics -for_timing -ext_model_file $rules
report_figures "final"
set loads_after [leaf_loads]
set report [open $out/leaf_loads.csv w]
puts $report "leaf,load_a_pf,load_b_pf,change_ff"
set worst 0.0
foreach leaf $leaves {
  set before [dict get $loads_before $leaf]
  set after [dict get $loads_after $leaf]
  set change [expr {($after - $before) * 1000.0}]
  if {abs($change) > abs($worst)} { set worst $change }
  puts $report [format "%s,%.5f,%.5f,%.2f" $leaf $before $after $change]
}
close $report
puts [format "revb: %d antenna violations, largest leaf load change %.2f fF over %d leaves" $antennas $worst [llength $leaves]]
report_checks -path_delay max -through [get_ports result_ready] -format full -digits 3 > $out/result_ready.rpt
report_checks -path_delay max -to [get_ports {result_data* result_valid}] -group_path_count 5 -digits 3 > $out/result_outputs.rpt
puts "revb: wrote $out/6_1_fill.odb"
