# Flat timing of both levels

set root [file dirname [file dirname [file normalize [info script]]]]
set top kimono_acq
set partition acq_refine
set instance u_refine
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set started [clock milliseconds]

proc progress {text} {
    puts [format "flat: %6.1f s  %s" [expr {([clock milliseconds] - $::started) / 1000.0}] $text]
    flush stdout
}

# Exit 2 when the run can't be trusted, as opposed to 1 for a timing miss.
proc unreadable {text} {
    puts "flat: ERROR $text"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { unreadable "$name is not set" }
    return $default
}

proc words {line} { regexp -all -inline {\S+} $line }

# Whether a name begins with a prefix, taken as plain text: net names hold brackets, which a glob pattern reads as
# a set of characters
proc begins {name prefix} { string equal -length [string length $prefix] $prefix $name }

# Scan a SPEF. Return its header, its name map and the D_NET blocks that keep takes, each as a list of lines.
proc scan_spef {path keep} {
    if {![file readable $path]} { unreadable "can't read $path" }
    set header [dict create DIVIDER / DELIMITER : BUS_DELIMITER {[]} T_UNIT {1 NS} C_UNIT {1 PF} R_UNIT {1 KOHM}]
    set names [dict create]
    set blocks {}
    set section header
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {$section eq "net"} {
            lappend block $line
            if {[string match {\*END*} $line]} {
                if {[{*}$keep $block $names]} { lappend blocks $block }
                set section body
            }
            continue
        }
        if {[string match {\*D_NET *} $line]} {
            set section net
            set block [list $line]
            continue
        }
        if {$section eq "body"} continue
        set fields [words $line]
        switch -- [lindex $fields 0] {
            *DIVIDER - *DELIMITER - *BUS_DELIMITER - *T_UNIT - *C_UNIT - *R_UNIT {
                dict set header [string range [lindex $fields 0] 1 end] [join [lrange $fields 1 end]]
            }
            *NAME_MAP { set section names }
            default {
                if {$section eq "names" && [regexp {^(\*\d+)\s+(\S+)} $line -> key name]} { dict set names $key $name }
            }
        }
    }
    close $stream
    return [list $header $names $blocks]
}

# Expand a name-mapped token such as *12, *12:A or *12:3.
proc resolve {token names delimiter} {
    if {![string match {\**} $token]} { return $token }
    set cut [string first $delimiter $token]
    set key [expr {$cut < 0 ? $token : [string range $token 0 $cut-1]}]
    if {![dict exists $names $key]} { unreadable "SPEF name $key is not in its name map" }
    if {$cut < 0} { return [dict get $names $key] }
    return "[dict get $names $key][string range $token $cut end]"
}

proc has_port {block names} {
    foreach line $block { if {[string match {\*P *} $line]} { return 1 } }
    return 0
}

proc has_instance_pin {block names} {
    foreach line $block {
        if {[string match {\*I *} $line]
            && [begins [resolve [lindex [words $line] 1] $names $::delimiter] "$::instance$::delimiter"]} { return 1 }
    }
    return 0
}

# Split a block into its net name, total capacitance, connections, capacitances and resistances, all names expanded.
proc parse_block {block names} {
    set fields [words [lindex $block 0]]
    set net [resolve [lindex $fields 1] $names $::delimiter]
    set parts [dict create net $net total [lindex $fields 2] conn {} cap {} res {}]
    set section ""
    foreach line [lrange $block 1 end] {
        set fields [words $line]
        switch -glob -- [lindex $fields 0] {
            {\*CONN} { set section conn }
            {\*CAP} { set section cap }
            {\*RES} { set section res }
            {\*INDUC} { set section induc }
            {\*END} { set section "" }
            {\*P} - {\*I} {
                dict lappend parts conn [lreplace $fields 1 1 [resolve [lindex $fields 1] $names $::delimiter]]
            }
            default {
                if {$section ni {cap res} || ![llength $fields]} continue
                # Ground every coupling capacitance on this net's own node, as read_spef does by default.
                set nodes [lmap node [lrange $fields 1 end-1] { resolve $node $names $::delimiter }]
                dict lappend parts $section [list {*}$nodes [lindex $fields end]]
            }
        }
    }
    return $parts
}

# The node of a capacitance that lies on the net itself. A coupling capacitance names a node of another net as
# well, in either order, and is grounded on the net's own node, as read_spef does by default.
proc own_node {nodes pins net} {
    foreach node $nodes {
        if {$node in $pins || [begins $node "$net$::delimiter"]} { return $node }
    }
    unreadable "no node of the capacitance on [join $nodes { and }] lies on net $net"
}

# Build one flat D_NET from a top net and the partition nets behind its pins on the instance.
proc stitch {top_parts partition_nets} {
    set name [dict get $top_parts net]
    set total [dict get $top_parts total]
    set conn {}
    set junctions {}
    set next 1000000
    foreach entry [dict get $top_parts conn] {
        set pin [lindex $entry 1]
        if {[lindex $entry 0] eq "*I" && [begins $pin "$::instance$::delimiter"]} {
            dict set junctions $pin "$name$::delimiter[incr next]"
        } else {
            lappend conn [join $entry]
        }
    }
    set caps {}
    set resistors {}
    set top_pins [lmap entry [dict get $top_parts conn] { lindex $entry 1 }]
    foreach kind {cap res} {
        foreach entry [dict get $top_parts $kind] {
            set nodes [lmap node [lrange $entry 0 end-1] { expr {[dict exists $junctions $node] ? [dict get $junctions $node] : $node} }]
            if {$kind eq "cap"} {
                lappend caps [list [own_node $nodes $top_pins $name] [lindex $entry end]]
            } else {
                lappend resistors [list {*}$nodes [lindex $entry end]]
            }
        }
    }

    set offset 0
    dict for {pin inner} $partition_nets {
        incr offset 2000000
        set total [expr {$total + [dict get $inner total] * [dict get $::scale C_UNIT]}]
        set port [string range $pin [string length "$::instance$::delimiter"] end]
        set inner_net [dict get $inner net]
        foreach entry [dict get $inner conn] {
            if {[lindex $entry 0] eq "*P"} {
                if {[lindex $entry 1] ne $port} { unreadable "partition net $inner_net reaches ports $port and [lindex $entry 1]" }
                continue
            }
            lappend conn [join [lreplace $entry 1 1 "$::instance$::divider[lindex $entry 1]"]]
        }
        set inner_pins [lmap entry [dict get $inner conn] { lindex $entry 1 }]
        foreach kind {cap res} {
            foreach entry [dict get $inner $kind] {
                if {$kind eq "cap"} {
                    set entry [list [own_node [lrange $entry 0 end-1] $inner_pins $inner_net] [lindex $entry end]]
                }
                set nodes {}
                foreach node [lrange $entry 0 end-1] {
                    if {$node eq $port} {
                        lappend nodes [dict get $junctions $pin]
                    } elseif {[begins $node "$inner_net$::delimiter"]
                              && [string is integer [set index [string range $node [string length "$inner_net$::delimiter"] end]]]} {
                        lappend nodes "$name$::delimiter[expr {$index + $offset}]"
                    } else {
                        lappend nodes "$::instance$::divider$node"
                    }
                }
                if {$kind eq "cap"} {
                    lappend caps [list [lindex $nodes 0] [expr {[lindex $entry end] * [dict get $::scale C_UNIT]}]]
                } else {
                    lappend resistors [list {*}$nodes [expr {[lindex $entry end] * [dict get $::scale R_UNIT]}]]
                }
            }
        }
    }

    set lines [list "*D_NET $name $total" *CONN {*}$conn *CAP]
    set count 0
    foreach entry $caps { lappend lines "[incr count] [join $entry]" }
    lappend lines *RES
    set count 0
    foreach entry $resistors { lappend lines "[incr count] [join $entry]" }
    lappend lines *END ""
    return [join $lines \n]
}

proc unit {text} {
    set factors {F 1.0 PF 1e-12 FF 1e-15 OHM 1.0 KOHM 1e3}
    if {![regexp {^([0-9.eE+-]+)\s+(\S+)$} $text -> number name] || ![dict exists $factors [string toupper $name]]} {
        unreadable "unknown SPEF unit $text"
    }
    expr {$number * [dict get $factors [string toupper $name]]}
}

# Read a SPEF with the path divider that its header gives.
proc read_parasitics {path divider args} {
    sta::set_path_divider $divider
    set failed [catch {read_spef {*}$args $path} message]
    sta::set_path_divider /
    if {$failed} { unreadable "read_spef $path: $message" }
}

# checks/stitch_case.tcl takes the procedures above alone
if {[info exists ::flat_procedures_only]} return

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_netlist [setting FLAT_TOP_NETLIST]
set partition_netlist [setting FLAT_PARTITION_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set partition_spef [setting FLAT_PARTITION_SPEF]
set out [setting FLAT_OUT]
file mkdir $out
progress "mode $mode, corner $corner"

# Read the cell and SRAM views
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach sram $srams { lappend libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib }
foreach library $libraries {
    if {![file readable $library]} { unreadable "can't read $library" }
    if {[catch {read_liberty $library} message]} { unreadable "read_liberty $library: $message" }
}
progress "read [llength $libraries] Liberty files"

# Link the top with the partition as a module
foreach netlist [list $partition_netlist $top_netlist] {
    if {![file readable $netlist]} { unreadable "can't read $netlist" }
    if {[catch {read_verilog $netlist} message]} { unreadable "read_verilog $netlist: $message" }
}
if {[catch {link_design -no_black_boxes $top} linked] || $linked ne "1"} { unreadable "link_design $top failed" }
set block [get_cells -quiet $instance]
if {![llength $block] || ![get_property $block is_hierarchical] || [get_property $block ref_name] ne $partition} {
    unreadable "$instance is not linked to the netlist of $partition"
}
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set unlinked [lsearch -all -inline [lmap cell $leaves { $cell liberty_cell }] NULL]
if {[llength $unlinked]} { unreadable "[llength $unlinked] instances have no Liberty cell" }
progress "linked $top: [llength $leaves] leaf instances"

# Stitch the nets that cross the partition's boundary
# read_spef -path puts the partition's share of such a net on the net inside the instance, where delay
# calculation never looks, so that share is dropped without a warning. Merge both shares into one net of the top.
set delimiter :
lassign [scan_spef $partition_spef has_port] partition_header partition_names partition_blocks
set delimiter [dict get $partition_header DELIMITER]
set divider [dict get $partition_header DIVIDER]
lassign [scan_spef $top_spef has_instance_pin] top_header top_names top_blocks
foreach key {DIVIDER DELIMITER} {
    if {[dict get $top_header $key] ne [dict get $partition_header $key]} {
        unreadable "the SPEFs differ in *$key ([dict get $top_header $key], [dict get $partition_header $key])"
    }
}
set scale [dict create]
foreach key {C_UNIT R_UNIT} {
    dict set scale $key [expr {[unit [dict get $partition_header $key]] / [unit [dict get $top_header $key]]}]
}
set inner [dict create]
foreach lines $partition_blocks {
    set parts [parse_block $lines $partition_names]
    foreach entry [dict get $parts conn] {
        if {[lindex $entry 0] eq "*P"} { dict set inner "$instance$delimiter[lindex $entry 1]" $parts }
    }
}
set stitched [file join $out boundary.spef]
set stream [open $stitched w]
puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"\""
puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER [dict get $top_header DIVIDER]\n*DELIMITER $delimiter"
puts $stream "*BUS_DELIMITER [dict get $top_header BUS_DELIMITER]"
foreach key {T_UNIT C_UNIT R_UNIT} { puts $stream "*$key [dict get $top_header $key]" }
puts $stream "*L_UNIT 1 HENRY"
puts $stream ""
set joined 0
foreach lines $top_blocks {
    set parts [parse_block $lines $top_names]
    set behind [dict create]
    foreach entry [dict get $parts conn] {
        set pin [lindex $entry 1]
        if {[lindex $entry 0] eq "*I" && [dict exists $inner $pin]} {
            dict set behind $pin [dict get $inner $pin]
            incr joined
        }
    }
    if {[dict size $behind]} { puts $stream [stitch $parts $behind] }
}
close $stream
progress "stitched $joined of [dict size $inner] boundary nets of $instance into [file tail $stitched]"
unset partition_blocks top_blocks inner

# Read the parasitics
read_parasitics $top_spef [dict get $top_header DIVIDER]
read_parasitics $partition_spef $divider -path $instance
read_parasitics $stitched [dict get $top_header DIVIDER]
progress "read the parasitics of both levels"

# Check that every loaded net is annotated
with_output_to_variable report { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} { unreadable "report_parasitic_annotation names $name, which can't be found" }
        set pin [sta::get_port_pin $port]
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {$other ne $pin && ![$other is_hierarchical]} { incr loads }
    }
    $connected finish
    if {$loads} { lappend missing $name }
}
if {[llength $missing]} {
    foreach name [lrange $missing 0 9] { puts "flat: unannotated $name" }
    unreadable "[llength $missing] loaded nets have no parasitics"
}
progress "every loaded net is annotated"

# Read the constraints of the mode as the sign-off does
switch -- $mode {
    func { set constraints {constraints/kimono_acq_func.sdc constraints/func_case.sdc} }
    shift { set constraints {constraints/kimono_acq_shift.sdc} }
    default { unreadable "unknown mode $mode" }
}
set constraints [setting FLAT_SDC $constraints]
set ::clock_tree_built 1
cd $root
foreach sdc $constraints {
    if {![file readable $sdc]} { unreadable "can't read $sdc" }
    if {[catch {source $sdc} message]} { unreadable "$sdc: $message" }
}
set_propagated_clock [all_clocks]
progress "read [join $constraints {, }]"
# Nominal delays, without the constraints' derates, for a comparison with a timing view's arcs
if {[info exists ::env(FLAT_NOMINAL)] && $::env(FLAT_NOMINAL) eq "1"} {
    unset_timing_derate
    progress "derates taken off: nominal delays"
}

# Stop here when the clock tree check sources this file
if {[info exists ::flat_load_only]} return

# Report the whole design
set figures [dict create]
foreach {side check} {max setup min hold} {
    dict set figures ${check}_wns [worst_slack -$side]
    dict set figures ${check}_tns [total_negative_slack -$side]
    progress [format "%s: worst %.3f ns, total %.3f ns" $check [dict get $figures ${check}_wns] [dict get $figures ${check}_tns]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins} -digits 3 > [file join $out setup.rpt]
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 3 > [file join $out hold.rpt]

# Report the paths through the boundary
set boundary [dict create into {} out_of {}]
foreach pin [get_pins $instance/*] {
    set direction [get_property $pin direction]
    if {$direction eq "input"} { dict lappend boundary into $pin } elseif {$direction eq "output"} { dict lappend boundary out_of $pin }
}
foreach {side check} {max setup min hold} {
    set worst 1e30
    dict for {way pins} $boundary {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 4] {
            set path [$end path]
            set start [get_full_name [[$path start_path] pin]]
            set slack [$end slack]
            set worst [expr {min($worst, $slack)}]
            puts [format "flat: %-5s %-6s %8.3f ns  %s -> %s" $check [string map {_ " "} $way] [sta::time_sta_ui $slack] \
                      $start [get_full_name [$end pin]]]
        }
        report_checks -through $pins -path_delay $side -group_path_count 5 -fields {slew cap input_pins} -digits 3 \
            > [file join $out boundary_${check}_$way.rpt]
    }
    dict set figures boundary_$check [expr {$worst == 1e30 ? "none" : [sta::time_sta_ui $worst]}]
}

# Record the figures and judge them
set failed 0
foreach key {setup_wns setup_tns hold_wns hold_tns boundary_setup boundary_hold} {
    set value [dict get $figures $key]
    if {[string is double -strict $value] && $value < 0} { set failed 1 }
}
set stream [open [file join $out figures.tsv] w]
dict for {key value} $figures { puts $stream "$key\t$value" }
close $stream
set shown [lmap key {setup_wns setup_tns hold_wns hold_tns boundary_setup boundary_hold} {
    set value [dict get $figures $key]
    if {[string is double -strict $value]} { format %.3f $value } else { set value }
}]
puts "flat: RESULT $mode $corner [join $shown] [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
