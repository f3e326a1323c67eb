# The flat checks' merge of a boundary net, on a small net written for it
#
# The top's share of net n1 runs from a driver to the partition's pin u_refine:a, and the partition's share from
# its port a to a cell inside. Each share holds a coupling capacitance listed with the other net's node first and
# one listed with its own node first. The merged net must keep every capacitance on a node of its own, 10 fF in
# all, and a capacitance with no node on the net must stop the merge. Run with tclsh; exit 0 when both hold.

set ::flat_procedures_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set ::delimiter :
set ::divider /
set ::scale [dict create C_UNIT 1.0 R_UNIT 1.0]
set failed 0
proc case {text ok} {
    puts "stitch: [expr {$ok ? "pass" : "FAIL"}] $text"
    if {!$ok} { set ::failed 1 }
}

set top_names [dict create *1 n1 *2 drv *3 u_refine *4 other]
set top_block {
    {*D_NET *1 0.004}
    *CONN
    {*I *2:Y O *D sky130_fd_sc_hd__buf_2}
    {*I *3:a I *D acq_refine}
    *CAP
    {1 *1:1 0.001}
    {2 *4:7 *1:1 0.001}
    {3 *3:a *4:8 0.002}
    *RES
    {1 *2:Y *1:1 0.010}
    {2 *1:1 *3:a 0.020}
    *END
}
set inner_names [dict create *1 a *2 cell *3 far]
set inner_block {
    {*D_NET *1 0.006}
    *CONN
    {*P a I}
    {*I *2:A I *D sky130_fd_sc_hd__inv_2}
    *CAP
    {1 *1:1 0.003}
    {2 *3:5 *1:1 0.002}
    {3 a *3:6 0.001}
    *RES
    {1 a *1:1 0.005}
    {2 *1:1 *2:A 0.005}
    *END
}
# The bad case runs in a process of its own, since the merge exits on it
if {[lindex $argv 0] eq "--bad-case"} {
    set block [lindex [read stdin] 0]
    stitch [parse_block $block $top_names] [dict create u_refine:a [parse_block $inner_block $inner_names]]
    exit 0
}
set merged [stitch [parse_block $top_block $top_names] [dict create u_refine:a [parse_block $inner_block $inner_names]]]
set total 0.0
set foreign {}
set section ""
foreach line [split $merged \n] {
    set fields [words $line]
    if {[string match {\**} [lindex $fields 0]]} { set section [lindex $fields 0]; continue }
    if {$section ne "*CAP" || ![llength $fields]} continue
    set node [lindex $fields 1]
    if {![begins $node n1:] && $node ni {drv:Y u_refine/cell:A}} { lappend foreign $node }
    set total [expr {$total + [lindex $fields end]}]
}
case "every capacitance lies on a node of n1 (others: [join $foreign {, }])" [expr {![llength $foreign]}]
case [format "the merged net keeps %.3f pF of 0.010" $total] [expr {abs($total - 0.010) < 1e-9}]

# A capacitance between two other nets has no node on n1 and must stop the merge with exit 2
set bad [lreplace $top_block 7 7 {2 *4:7 *4:9 0.001}]
set status [catch {exec tclsh [info script] --bad-case << [list $bad]} output options]
set code [expr {$status ? [lindex [dict get $options -errorcode] end] : 0}]
case "a capacitance between two other nets stops the merge (exit $code: [lindex [split $output \n] end])" \
    [expr {$code == 2 && [string match "*no node of the capacitance*" $output]}]
exit $failed
