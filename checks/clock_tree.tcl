# Clock tree of both levels

set insertion_limit 4.0
set skew_limit 0.6
set ::flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set out $::env(FLAT_OUT)

proc say {text} {
    puts "clock: $text"
    flush stdout
}

# Return rise or fall, the edge at the clock pin that launches the register, or nothing for a clock gate.
proc active_edge {cell pin_name} {
    foreach arcs [$cell timing_arc_sets] {
        if {[[$arcs from] name] eq $pin_name && [$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
            return [[lindex [$arcs timing_arcs] 0] from_edge_name]
        }
    }
    return ""
}

source [file join [file dirname [file normalize [info script]]] clock_latency.tcl]

# Time the design so that every clock pin has its arrivals
worst_slack -max
say "timed the clock network"

# Measure every register and SRAM clock pin
set flops {}
set memories {}
set skipped 0
set unmeasured {}
foreach pin [all_registers -clock_pins] {
    set cell [[$pin instance] liberty_cell]
    set memory [string match sky130_sram_* [$cell name]]
    set edge [expr {$memory ? "rise" : [active_edge $cell [get_property $pin lib_pin_name]]}]
    if {$edge eq ""} { incr skipped; continue }
    set vertex [lindex [$pin vertices] 0]
    set early [latency $vertex $edge min]
    set late [latency $vertex $edge max]
    if {![llength $early] || ![llength $late]} { lappend unmeasured [get_full_name $pin]; continue }
    set entry [list [get_full_name $pin] [lindex $late 0] [expr {([lindex $early 1] + [lindex $late 1]) / 2}] [lindex $late 1]]
    if {$memory} { lappend memories $entry } else { lappend flops $entry }
}
if {[llength $unmeasured]} {
    foreach name [lrange $unmeasured 0 9] { say "no propagated clock at $name" }
    unreadable "[llength $unmeasured] clock pins have no propagated clock"
}
if {![llength $flops]} { unreadable "no register found" }
say "measured [llength $flops] registers and [llength $memories] SRAM clock pins, skipped $skipped clock gates"

set stream [open [file join $out latencies.tsv] w]
puts $stream "pin\tclock\tlatency_ns\tlate_ns"
foreach entry [concat $flops $memories] { puts $stream [join $entry \t] }
close $stream

# Sum up by clock and level
proc spread {entries} {
    set values [lsort -real -index 2 $entries]
    set sum 0.0
    foreach entry $values { set sum [expr {$sum + [lindex $entry 2]}] }
    list [llength $values] [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]
}
proc show {label entries} {
    lassign [spread $entries] count low high mean
    say [format "%-22s %6d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f ns  (max at %s)" $label $count \
             [lindex $low 2] $mean [lindex $high 2] [expr {[lindex $high 2] - [lindex $low 2]}] [lindex $high 0]]
}
foreach clock [lsort -unique [lmap entry $flops { lindex $entry 1 }]] {
    set mine [lsearch -all -inline -index 1 $flops $clock]
    show "$clock top" [lsearch -all -inline -index 0 -not -glob $mine "$instance/*"]
    set inside [lsearch -all -inline -index 0 -glob $mine "$instance/*"]
    if {[llength $inside]} { show "$clock $instance" $inside }
}
show "every register" $flops
lassign [spread $flops] count low high mean
set skew [expr {[lindex $high 2] - [lindex $low 2]}]

# Compare the SRAM clock pins with the registers' mean
set insertion [lindex $high 2]
set worst_pin [lindex $high 0]
set sram_offsets {}
foreach entry $memories {
    lappend sram_offsets [expr {[lindex $entry 2] - $mean}]
    if {[lindex $entry 2] > $insertion} { set insertion [lindex $entry 2]; set worst_pin [lindex $entry 0] }
}
if {[llength $memories]} {
    show "SRAM clock pins" $memories
    set sram_offsets [lsort -real $sram_offsets]
    say [format "SRAM clock pins against the registers' mean: %+.3f to %+.3f ns" [lindex $sram_offsets 0] [lindex $sram_offsets end]]
} else {
    set sram_offsets {none none}
}

# Judge against the limits
set failed 0
if {$insertion > $insertion_limit} { set failed 1; say [format "MISS insertion %.3f ns at %s, limit %.1f" $insertion $worst_pin $insertion_limit] }
if {$skew > $skew_limit} { set failed 1; say [format "MISS skew %.3f ns, limit %.1f" $skew $skew_limit] }
set stream [open [file join $out figures.tsv] w]
foreach {key value} [list registers $count insertion_ns $insertion skew_ns $skew mean_ns $mean \
                         sram_offset_min_ns [lindex $sram_offsets 0] sram_offset_max_ns [lindex $sram_offsets end]] {
    puts $stream "$key\t$value"
}
close $stream
set format_ns {value { if {[string is double -strict $value]} { format %+.3f $value } else { set value } }}
say [format "RESULT %s %s %d %.3f %.3f %.3f %s %s %s" $mode $corner $count $insertion $skew $mean \
         [apply $format_ns [lindex $sram_offsets 0]] [apply $format_ns [lindex $sram_offsets end]] [expr {$failed ? "FAIL" : "PASS"}]]
exit $failed
