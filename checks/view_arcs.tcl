# Clock tree arcs of a timing view

# Clock tree arcs of the view: index (input transition) and values of cell_rise for each kind
proc numbers {text} { lmap value [split [string map {" " "" "\\\n" ""} $text] ,] { expr {double($value)} } }
proc view_arcs {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set templates [dict create]
    foreach {- name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} { dict set templates $name [numbers $index] }
    }
    set arcs [dict create]
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set starts [regexp -all -indices -inline "timing_type\\s*:\\s*$kind\\s*;" $text]
        if {[llength $starts] != 1} { error "[file tail $path] has [llength $starts] arcs of $kind, not one" }
        set rest [string range $text [lindex $starts 0 1] end]
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $rest -> template body]} {
            error "no cell_rise table after $kind in [file tail $path]"
        }
        if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
            set index [numbers $index]
        } elseif {[dict exists $templates $template]} {
            set index [dict get $templates $template]
        } else {
            error "no index for the $kind table ($template) in [file tail $path]"
        }
        if {![regexp {values\s*\(\s*"([^"]*)"\s*\)} $body -> values]} { error "no values in the $kind table" }
        set values [numbers $values]
        if {[llength $values] != [llength $index] || [llength $index] < 2} {
            error "the $kind table has [llength $values] values for [llength $index] slews"
        }
        dict set arcs $kind [list $index $values]
    }
    return $arcs
}

# Value of a one-dimensional table at x, linear between its points and beyond its ends, as Liberty tables are read
proc table_at {table x} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    set k 0
    while {$k < $last && $x > [lindex $index [expr {$k + 1}]]} { incr k }
    set x0 [lindex $index $k]
    set x1 [lindex $index [expr {$k + 1}]]
    set y0 [lindex $values $k]
    set y1 [lindex $values [expr {$k + 1}]]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
