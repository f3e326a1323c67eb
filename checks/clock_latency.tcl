# Clock latency of a pin, shared by the clock tree check and the partition view check

# Return {clock latency} of an edge at a pin, in ns from the clock's own edge at its port.
proc latency {vertex edge side} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} { return {} }
    set source [lindex [get_clocks $clock] 0]
    set time [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    list $clock [sta::time_sta_ui $time]
}
