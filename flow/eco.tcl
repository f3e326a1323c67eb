# Repair of the routed level

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
# Every mode of the sign-off holds test_mode constant (0 in the functional mode, 1 in the test modes), so no
# path from that port is timed there. Timed, its paths into the reset bypass and the clock gates read about
# -1.6 ns, and the repair stops on them before it reaches the real misses. At the top its paths are left out
# and the port stays a signal, so that the repair mends the slew of its tree, which the sign-off judges in
# every mode: held at 0, the repair saw none of that tree, and one net of it, into the SRAM port gates' test
# enables, was left at 0.79 ns against 0.75 (run T39). The partition keeps it held: its test_mode nets meet
# the limit (run P19b), and its views feed the top's synthesis.
if {$::env(ECO_HOLD_TEST_MODE)} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_false_path -from [get_ports test_mode]
}

# Leave the setup of scan_en's paths out of the repair. The functional mode holds scan_en at 0 and the shift
# modes hold it at 1, so no sign-off mode times it, but timed at 100 MHz its path to the partition's scan enable
# read -0.9 ns (run T22), and the repair set it apart and undid its rounds. It stays a signal here, not a
# constant, so that the repair still mends the slew of its tree, which the sign-off judges in every mode: held
# at 0 (run T24), one net of it was left at 1.05 ns.
set_false_path -setup -from [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# Extract with the kit's rules for the slow corner, as the sign-off does. With the platform's pattern rules
# the sign-off read setup 0.17 ns worse than this repair (run T24); with the kit's they agree within 0.01 ns
# (run T28).
set rules $::env(ECO_RC_RULES)

# Aim below the constraints' slew limit where the level has one, because the sign-off's extraction reads long
# wires up to a third slower than this one
if {$::env(ECO_MAX_TRANSITION) ne ""} {
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}

# Route again the nets whose wires run far round their cells
# Where global routing met a full channel 1, a few nets went round it by millimetres, and the antenna repair after
# detailed routing hung diodes and open-output gates on the detour (run T66: net19911 ran 4.78 mm for 0.62 mm
# between its cells, 0.76 pF that cost the butterfly's operands 2 ns at ss, and the repair ended at -0.62 ns).
# Routed again on the finished route, without those cells, ten such nets took 0.5 to 1.0 mm and the repair met
# setup (run T67). The span counts whole cells, so a net into an SRAM counts the macro's outline; taken by pin,
# the two SRAM data nets also counted, and the repair's first round left five markers (run T68). Spares and
# tie nets are left alone.
proc detoured_nets {factor allowance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set length [expr {[[$net getWire] getLength] / double($units)}]
    if {$length < $allowance} continue
    set xs {}
    set ys {}
    set tied 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[antenna_cell $inst]} continue
      if {[string match *conb* [[$inst getMaster] getName]]} { set tied 1 }
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {$tied || [llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                     - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    if {$length > $factor * $span + $allowance} { lappend found [list $net $length $span] }
  }
  return $found
}

# A diode, or a gate of the antenna repair whose every output is open, that is no spare
proc antenna_cell {inst} {
  if {[string match spare_* [$inst getName]]} { return 0 }
  if {[string match *__diode* [[$inst getMaster] getName]]} { return 1 }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

if {[info exists ::env(ECO_DETOUR_FACTOR)] && $::env(ECO_DETOUR_FACTOR) ne ""} {
  set detours [detoured_nets $::env(ECO_DETOUR_FACTOR) 300.0]
  if {[llength $detours]} {
    remove_fillers
    global_route -start_incremental
    set dropped 0
    foreach entry $detours {
      lassign $entry net length span
      puts [format "eco: %s routed %.0f um for %.0f um between its pins" [$net getName] $length $span]
      foreach iterm [$net getITerms] {
        if {[antenna_cell [$iterm getInst]]} {
          odb::dbInst_destroy [$iterm getInst]
          incr dropped
        }
      }
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DIR)/detour_route_drc.rpt -verbose 1
    set block [ord::get_db_block]
    foreach entry $detours {
      set net [lindex $entry 0]
      puts [format "eco: %s now %.0f um" [$net getName] [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]]
    }
    puts "eco: [llength $detours] detoured nets routed again, [expr {$dropped}] antenna cells on them removed"
  }
}

# Count what the routed level breaks
proc limit_misses {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set count [llength [regexp -all -inline -line {\(VIOLATED\)} [read $report]]]
  close $report
  return $count
}
extract_parasitics -for_timing -ext_model_file $rules
set antennas [check_antennas -report_file $::env(ECO_DIR)/antennas_before.log]
set limits [limit_misses $::env(ECO_DIR)/limits_before.log]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: %d antenna violations, %d slew or load misses, setup %.3f ns, hold %.3f ns" $antennas $limits $setup $hold]
if {$antennas == 0 && $limits == 0 && $setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair, $::env(ECO_ODB) left as it is"
  exit
}
remove_fillers

# Route the nets that break antenna rules again over other layers. Diodes need rows near the wire, and a long
# wire into a block pin has none, so the repair takes bridges alone, with the margin that the estimated gate
# area of a block pin needs.
if {$antennas > 0} {
  repair_antennas -jumper_only -ratio_margin 15
  detailed_route -output_drc $::env(ECO_DIR)/antenna_route_drc.rpt -verbose 1
}

# Repair setup, hold, slew and load on extracted wires, routing each round again, by the router's own step
source $::env(ECO_REPAIR_TCL)
filler_placement $::env(FILL_CELLS)
global_connect

# Write the result over the routed database before extraction, which drops the router's patches, then check it
write_db $::env(ECO_ODB)
set antennas [check_antennas -report_file $::env(ECO_DIR)/antennas_after.log]
extract_parasitics -for_timing -ext_model_file $rules
set limits [limit_misses $::env(ECO_DIR)/limits_after.log]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: left %d antenna violations, %d slew or load misses, setup %.3f ns, hold %.3f ns" $antennas $limits $setup $hold]
puts "eco: wrote $::env(ECO_ODB)"
