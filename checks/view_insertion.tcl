# Partition's clock insertion as the top sees it through the partition's timing view, against the flat check
#
# The top is read with the view of one corner in place of the partition's netlist, as the top's flow and sign-off
# read it. The view's clock tree arcs (min_clock_tree_path, max_clock_tree_path) are taken at the slew that
# reaches the partition's clock pin and added to that pin's early and late latency. The flat clock tree check
# of the same corner (checks/clock_tree.sh, its latencies.tsv, run with FLAT_NOMINAL=1) gives the earliest early
# and the latest late latency of the partition's registers. Both sides leave out the constraints' derates. The two must agree within VIEW_TOLERANCE (0.020 ns). Exit 0 when they
# do, 1 when they don't, 2 when something can't be read.

set root [file dirname [file dirname [file normalize [info script]]]]
set top kimono_acq
set instance u_refine
set clock_pin clk_core
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
source [file join $root checks clock_latency.tcl]

proc say {text} {
    puts "view: $text"
    flush stdout
}

proc unreadable {text} {
    say "ERROR $text"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { unreadable "$name is not set" }
    return $default
}

set corner [setting VIEW_CORNER]
set view [setting VIEW_LIB]
set netlist [setting VIEW_TOP_NETLIST]
set spef [setting VIEW_TOP_SPEF]
set flat_table [setting VIEW_FLAT_LATENCIES]
set tolerance [setting VIEW_TOLERANCE 0.020]
say "corner $corner, view [file tail $view]"

source [file join $root checks view_arcs.tcl]
if {[catch {view_arcs $view} arcs]} { unreadable $arcs }

# Read the top with the view, its parasitics and the functional constraints
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams { lappend libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib }
lappend libraries $view
foreach library $libraries {
    if {![file readable $library]} { unreadable "can't read $library" }
    if {[catch {read_liberty $library} message]} { unreadable "read_liberty $library: $message" }
}
if {[catch {read_verilog $netlist} message]} { unreadable "read_verilog $netlist: $message" }
if {[catch {link_design $top} linked] || $linked ne "1"} { unreadable "link_design $top failed" }
set cell [get_cells -quiet $instance]
if {![llength $cell] || [get_property $cell is_hierarchical]} { unreadable "$instance is not a leaf cell of the view" }
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
set failed [catch {read_spef $spef} message]
sta::set_path_divider /
if {$failed} { unreadable "read_spef $spef: $message" }
set ::clock_tree_built 1
cd $root
foreach sdc {constraints/kimono_acq_func.sdc constraints/func_case.sdc} {
    if {[catch {source $sdc} message]} { unreadable "$sdc: $message" }
}
set_propagated_clock [all_clocks]
# The view's arcs are nominal, so both sides are compared without the constraints' derates
unset_timing_derate
worst_slack -max

# Latency and slew of a rising edge at the partition's clock pin
set pin [get_pins $instance/$clock_pin]
set vertex [lindex [$pin vertices] 0]
set early [latency $vertex rise min]
set late [latency $vertex rise max]
if {![llength $early] || ![llength $late]} { unreadable "no propagated clock at $instance/$clock_pin" }
set slew_early [get_property $pin slew_min_rise]
set slew_late [get_property $pin slew_max_rise]
foreach value [list $slew_early $slew_late] {
    if {![string is double -strict $value]} { unreadable "no slew at $instance/$clock_pin ($value)" }
}
set view_min [expr {[lindex $early 1] + [table_at [dict get $arcs min_clock_tree_path] $slew_early]}]
set view_max [expr {[lindex $late 1] + [table_at [dict get $arcs max_clock_tree_path] $slew_late]}]
say [format "pin %s/%s: latency %.3f to %.3f ns, slew %.3f to %.3f ns" $instance $clock_pin [lindex $early 1] \
         [lindex $late 1] $slew_early $slew_late]

# The partition's registers in the flat check
if {![file readable $flat_table]} { unreadable "can't read $flat_table" }
set stream [open $flat_table]
gets $stream header
if {$header ne "pin\tclock\tlatency_ns\tlate_ns"} { unreadable "$flat_table starts with '$header'" }
set flat_min ""
set flat_max ""
set count 0
while {[gets $stream line] >= 0} {
    lassign [split $line \t] name clock mid late_ns
    if {![string match "$instance/*" $name] || $clock ne "clk_core"} continue
    set early_ns [expr {2 * $mid - $late_ns}]
    if {$flat_min eq "" || $early_ns < $flat_min} { set flat_min $early_ns }
    if {$flat_max eq "" || $late_ns > $flat_max} { set flat_max $late_ns }
    incr count
}
close $stream
if {!$count} { unreadable "$flat_table holds no register of $instance on clk_core" }

set min_gap [expr {$view_min - $flat_min}]
set max_gap [expr {$view_max - $flat_max}]
set verdict [expr {abs($min_gap) <= $tolerance && abs($max_gap) <= $tolerance ? "PASS" : "FAIL"}]
say [format "earliest register: view %.3f ns, flat %.3f ns (%+.3f); latest: view %.3f ns, flat %.3f ns (%+.3f); %d registers" \
         $view_min $flat_min $min_gap $view_max $flat_max $max_gap $count]
say [format "RESULT %s %.3f %.3f %+.3f %.3f %.3f %+.3f %s" $corner $view_min $flat_min $min_gap $view_max $flat_max \
         $max_gap $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
