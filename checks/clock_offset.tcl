# Offset between the two clock pins that the crossings tolerate

set ::flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set out $::env(FLAT_OUT)

# Find the worst slack of the functional paths from a register of one clock to a register of the other, or fail
# the run if there are none. Ports, whose budgets the chip sets, and the flops' scan inputs are left out: the
# lockup latches reach those only in shift, which runs at 25 MHz.
proc crossing_slack {from to side} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                  -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        if {[string match */SCD $pin] || [string match */SCE $pin] || [string first / $pin] < 0} continue
        set start [get_full_name [[[$end path] start_path] pin]]
        if {[string first / $start] < 0} continue
        set slack [sta::time_sta_ui [$end slack]]
        puts [format "offset: %-5s %s -> %s %8.3f ns  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] $from $to \
                  $slack $start $pin]
        report_checks -from [get_clocks $from] -to [get_pins $pin] -path_delay $side \
            -fields {slew cap input_pins} -digits 3 > [file join $::out ${from}_to_${to}_$side.rpt]
        return $slack
    }
    unreadable "no functional $side path from $from to $to among the worst [llength $ends]"
}

# Report the slacks of both directions
foreach {from to} {clk_core clk_axi clk_axi clk_core} {
    foreach side {max min} {
        set slack($from,$to,$side) [crossing_slack $from $to $side]
    }
}

# clk_axi later at its pin than clk_core gives core-to-axi paths more setup and less hold, and the reverse
set axi_late [expr {min($slack(clk_core,clk_axi,min), $slack(clk_axi,clk_core,max))}]
set axi_early [expr {min($slack(clk_core,clk_axi,max), $slack(clk_axi,clk_core,min))}]
puts [format "offset: RESULT %s %s %.3f %.3f %.3f %.3f %.3f %.3f" $mode $corner \
          $slack(clk_core,clk_axi,max) $slack(clk_core,clk_axi,min) $slack(clk_axi,clk_core,max) \
          $slack(clk_axi,clk_core,min) $axi_late $axi_early]
exit 0
