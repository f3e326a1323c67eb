# Offset between the two clock pins that the crossings tolerate

set ::flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set out $::env(FLAT_OUT)

# Find the worst slack of the paths from one clock to the other, or fail the run if there are none
proc crossing_slack {from to side} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { unreadable "no $side path from $from to $to" }
    set end [lindex $ends 0]
    set path [$end path]
    puts [format "offset: %-5s %s -> %s %8.3f ns  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] $from $to \
              [sta::time_sta_ui [$end slack]] [get_full_name [[$path start_path] pin]] [get_full_name [$end pin]]]
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay $side -group_path_count 3 \
        -fields {slew cap input_pins} -digits 3 > [file join $out ${from}_to_${to}_$side.rpt]
    return [sta::time_sta_ui [$end slack]]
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
