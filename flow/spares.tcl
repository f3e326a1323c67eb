# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set ::units [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set ::reach [expr {$::env(SPARE_REACH) - $::env(SPARE_MARGIN)}]
set ::tie_loads $::env(SPARE_TIE_LOADS)
set ::spare_manifest {}

# Sample the rows every 10 um, on every fourth row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set samples {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 4} continue
  set y [expr {([$box yMin] + $row_height / 2.0) / $::units}]
  for {set x [expr {[$box xMin] / double($::units) + 5.0}]} {$x < [$box xMax] / double($::units)} {set x [expr {$x + 10.0}]} {
    lappend samples [list $x $y]
  }
}
if {![llength $samples]} { error "spares: no rows" }

# Take the row point nearest the middle of each square of the grid
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($::units)}]
set core_y [expr {[$core yMin] / double($::units)}]
set columns [expr {int(ceil([$core dx] / double($::units) / $pitch))}]
set lines [expr {int(ceil([$core dy] / double($::units) / $pitch))}]
set step_x [expr {[$core dx] / double($::units) / $columns}]
set step_y [expr {[$core dy] / double($::units) / $lines}]
set nearest {}
foreach sample $samples {
  lassign $sample x y
  set column [expr {min($columns - 1, int(($x - $core_x) / $step_x))}]
  set line [expr {min($lines - 1, int(($y - $core_y) / $step_y))}]
  set distance [expr {hypot($x - $core_x - ($column + 0.5) * $step_x, $y - $core_y - ($line + 0.5) * $step_y)}]
  if {![dict exists $nearest "$line $column"] || $distance < [lindex [dict get $nearest "$line $column"] 0]} {
    dict set nearest "$line $column" [list $distance $x $y]
  }
}
set sites {}
foreach key [lsort -dictionary [dict keys $nearest]] {
  lappend sites [lrange [dict get $nearest $key] 1 2]
}
set grid_sites [llength $sites]

# Add a cluster at every row point still out of reach
proc bucket_key {x y} {
  return "[expr {int(floor($x / $::reach))}] [expr {int(floor($y / $::reach))}]"
}
proc nearest_site {buckets x y span} {
  lassign [bucket_key $x $y] column line
  set best ""
  for {set dx -$span} {$dx <= $span} {incr dx} {
    for {set dy -$span} {$dy <= $span} {incr dy} {
      set key "[expr {$column + $dx}] [expr {$line + $dy}]"
      if {![dict exists $buckets $key]} continue
      foreach index [dict get $buckets $key] {
        set distance [expr {hypot($x - [lindex $::sites $index 0], $y - [lindex $::sites $index 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
      }
    }
  }
  return $best
}
proc site_buckets {} {
  set buckets {}
  set index 0
  foreach site $::sites {
    dict lappend buckets [bucket_key {*}$site] $index
    incr index
  }
  return $buckets
}
proc fill_sites {} {
  set buckets [site_buckets]
  set added 0
  foreach sample $::samples {
    set nearest [nearest_site $buckets {*}$sample 1]
    if {$nearest ne "" && [lindex $nearest 1] <= $::reach} continue
    lappend ::sites $sample
    dict lappend buckets [bucket_key {*}$sample] [expr {[llength $::sites] - 1}]
    incr added
  }
  return $added
}

# Drop the clusters whose row points all lie within reach of others, those that reach the fewest first
proc drop_sites {} {
  set covered {}
  set reached {}
  foreach site $::sites {
    set points {}
    foreach sample $::samples {
      if {hypot([lindex $sample 0] - [lindex $site 0], [lindex $sample 1] - [lindex $site 1]) <= $::reach} {
        lappend points $sample
        dict incr covered $sample
      }
    }
    lappend reached [list [llength $points] $site $points]
  }
  set kept {}
  foreach entry [lsort -integer -index 0 $reached] {
    lassign $entry count site points
    set needed 0
    foreach point $points {
      if {[dict get $covered $point] < 2} {
        set needed 1
        break
      }
    }
    if {$needed} {
      lappend kept $site
      continue
    }
    foreach point $points {
      dict incr covered $point -1
    }
  }
  set dropped [expr {[llength $::sites] - [llength $kept]}]
  set ::sites $kept
  return $dropped
}

# Move each cluster to the row point nearest the middle of the points that lie nearest to it. A grid square
# that falls mostly in a macro puts its cluster on the macro's edge, beside the macro's pins; centred, the
# clusters stand inside the channels and strips instead.
proc centre_sites {} {
  set buckets [site_buckets]
  set members {}
  foreach sample $::samples {
    set nearest [nearest_site $buckets {*}$sample 2]
    if {$nearest ne ""} { dict lappend members [lindex $nearest 0] $sample }
  }
  set centred {}
  set index 0
  foreach site $::sites {
    if {[dict exists $members $index]} {
      set points [dict get $members $index]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set middle_x [expr {$sum_x / [llength $points]}]
      set middle_y [expr {$sum_y / [llength $points]}]
      set best ""
      foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $middle_x, [lindex $point 1] - $middle_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
      }
      set site [lindex $best 1]
    }
    lappend centred $site
    incr index
  }
  set ::sites $centred
}

set ::sites $sites
set ::samples $samples
set added [fill_sites]
set dropped [drop_sites]
for {set round 0} {$round < $::env(SPARE_CENTRE_ROUNDS)} {incr round} {
  centre_sites
  incr added [fill_sites]
  incr dropped [drop_sites]
}
set sites [lsort -real -index 0 [lsort -real -index 1 $::sites]]
puts [format "spares: %d clusters from a grid of %.1f x %.1f um with %d sites, %d added where rows were out of reach, %d dropped as redundant, centred %d times" \
  [llength $sites] $step_x $step_y $grid_sites $added $dropped $::env(SPARE_CENTRE_ROUNDS)]

# Create one spare cell, its loads on the cluster's tie cells and its flop pins on the clock root and scan_en
proc spare_cell {cluster kind clock index x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$kind]
  if {$master eq "NULL"} { error "spares: no cell $kind" }
  set base [regsub {_\d+$} $kind {}]
  set name [format "spare_c%03d_%s%s_%d" $cluster $base [expr {$clock eq "" ? "" : "_[string map {clk_ {}} $clock]"}] $index]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  set role gate
  if {$base eq "diode"} {
    set role diode
  } elseif {$base eq "sdfxtp"} {
    set role flop
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm SCE] connect [$block findNet scan_en]
    tie_pin $cluster [$inst findITerm D] $x $y
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { tie_pin $cluster $iterm $x $y }
    }
  }
  lappend ::spare_manifest [list $name [$master getName] $role $clock]
}

# Tie an input low, with a new tie cell once the last one has its share of loads
proc tie_pin {cluster iterm x y} {
  global tie_net tie_count
  if {![info exists tie_net] || [llength [$tie_net getITerms]] > $::tie_loads} {
    set block [ord::get_db_block]
    set index [expr {[info exists tie_count($cluster)] ? $tie_count($cluster) : 0}]
    set tie_count($cluster) [expr {$index + 1}]
    set name [format "spare_c%03d_tie_%d" $cluster $index]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] $name]
    $tie setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block [format "spare_c%03d_low_%d" $cluster $index]]
    [$tie findITerm LO] connect $tie_net
    lappend ::spare_manifest [list $name sky130_fd_sc_hd__conb_1 tie ""]
  }
  $iterm connect $tie_net
}

# Lay out one cluster in a few short lines about its point, for the legaliser to settle
proc spare_cluster {cluster x y mix flops} {
  global tie_net
  unset -nocomplain tie_net
  set cells {}
  dict for {clock count} $flops {
    for {set index 0} {$index < $count} {incr index} { lappend cells [list sdfxtp_1 $clock $index] }
  }
  dict for {kind count} $mix {
    for {set index 0} {$index < $count} {incr index} { lappend cells [list $kind "" $index] }
  }
  set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($::units)}]
  set per_line [expr {max(4, int(ceil(sqrt([llength $cells] * 2))))}]
  set position 0
  foreach cell $cells {
    set cell_x [expr {$x + 4.6 * ($position % $per_line - $per_line / 2)}]
    set cell_y [expr {$y + $row_height * ($position / $per_line)}]
    spare_cell $cluster [lindex $cell 0] [lindex $cell 1] [lindex $cell 2] $cell_x $cell_y
    incr position
  }
  return [llength $cells]
}

# Fill the grid clusters. A cluster under a soft blockage, in a gap kept for wires, holds repeaters and diodes alone.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [$blockage getBBox] }
}
set cluster 0
set total 0
set blocked 0
foreach site $sites {
  lassign $site x y
  set mix $::env(SPARE_MIX)
  set flops $::env(SPARE_FLOPS)
  foreach box $soft {
    if {$x * $::units >= [$box xMin] && $x * $::units <= [$box xMax] && $y * $::units >= [$box yMin] && $y * $::units <= [$box yMax]} {
      set mix $::env(SPARE_BLOCKED_MIX)
      set flops {}
      incr blocked
      break
    }
  }
  incr total [spare_cluster $cluster $x $y $mix $flops]
  incr cluster
}
if {$blocked} { puts "spares: $blocked clusters under soft blockages with repeaters and diodes alone" }

# Add the larger clusters beside the logic that a planned change joins, at the row point nearest the median of
# the cells that a pattern names
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
foreach {pattern flops mix} $::env(SPARE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
  }
  if {![llength $xs]} { error "spares: no cell matches $pattern" }
  set middle_x [median $xs]
  set middle_y [median $ys]
  set best ""
  foreach sample $samples {
    set distance [expr {hypot([lindex $sample 0] - $middle_x, [lindex $sample 1] - $middle_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$sample] }
  }
  set count [spare_cluster $cluster [lindex $best 1] [lindex $best 2] $mix $flops]
  incr total $count
  puts [format "spares: cluster %d of %d cells beside %s, %.0f um from the median of its %d cells at (%.0f, %.0f)" \
    $cluster $count $pattern [lindex $best 0] [llength $xs] $middle_x $middle_y]
  incr cluster
}

# Hold the spare gates, diodes and tie cells with their tie nets. The flops stay free, because the tree builder
# stops on a dont_touch flop (ODB-0370).
foreach entry $::spare_manifest {
  lassign $entry name master role
  if {$role eq "flop"} continue
  set inst [$block findInst $name]
  $inst setDoNotTouch 1
  if {$role eq "tie"} { [[$inst findITerm LO] getNet] setDoNotTouch 1 }
}

# Move each metal revision tie cell beside the read-data register that its one load feeds through the read
# multiplexer, so that a later via change is made at the register file
set revision_ties 0
foreach inst [$block getInsts] {
  if {![string match {u_axi_regs.u_metal_revision.g_bit*.u_tie} [$inst getName]]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
  }
  if {[llength $loads] != 1} { error "spares: [$inst getName] has [llength $loads] loads" }
  set pending [list [[lindex $loads 0] getInst]]
  set register ""
  while {[llength $pending] && $register eq ""} {
    set pending [lassign $pending cell]
    if {[[$cell getMaster] isSequential]} {
      set register $cell
      break
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend pending [$load getInst] }
      }
    }
  }
  if {$register eq ""} { error "spares: [$inst getName] reaches no register" }
  $inst setLocation {*}[$register getLocation]
  $inst setDoNotTouch 1
  incr revision_ties
}
if {$revision_ties} { puts "spares: $revision_ties metal revision tie cells moved beside their read-data registers" }

# Write the list that the checks after each stage read
set list_file $::env(RESULTS_DIR)/spares.txt
set stream [open $list_file w]
foreach entry $::spare_manifest {
  puts $stream [join $entry { }]
}
close $stream
set kinds {}
foreach entry $::spare_manifest {
  dict incr kinds [lindex $entry 2]
}
puts "spares: $total spare cells in $cluster clusters ([join [lmap {role count} $kinds {format "%s %d" $role $count}] {, }]), listed in $list_file"
