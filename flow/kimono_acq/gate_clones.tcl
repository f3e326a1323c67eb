# Clock gate copies

# Split each large gated group into clusters by place, and clock each cluster from its own copy of the gate,
# placed at the cluster's centre. The tree builder then brings the root tree to every copy, and each gated
# subtree stays a few stages deep; with one gate for 2,164 registers over 2.0 x 0.8 mm the subtree took 1.9 ns
# at the slow corner and set the insertion of the whole tree.
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set group_size $::env(GATE_CLONE_SIZE)
set copies 0

# Group points into clusters around k centres, seeded at quantiles along the wider side
proc cluster_points {points count} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lrange [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]] 0 1]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members {}
    foreach point $points {
      set best 0
      set best_distance ""
      set index 0
      foreach centre $centres {
        set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lappend members $best
    }
    set new_centres {}
    for {set index 0} {$index < $count} {incr index} {
      set sum_x 0.0
      set sum_y 0.0
      set number 0
      foreach point $points member $members {
        if {$member != $index} continue
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr number
      }
      if {$number} {
        lappend new_centres [list [expr {$sum_x / $number}] [expr {$sum_y / $number}]]
      } else {
        lappend new_centres [lindex $centres $index]
      }
    }
    if {$new_centres eq $centres} break
    set centres $new_centres
  }
  list $centres $members
}

foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match *__sdlclkp_* [$master getName]]} continue
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} { lappend sinks $iterm }
  }
  set count [expr {int(ceil([llength $sinks] / double($group_size)))}]
  if {$count < 2} continue

  # Cluster the sinks by place
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  lassign [cluster_points $points $count] centres members

  # Keep the gate for the first cluster and give each other cluster a copy
  set name [$gate getName]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $centres $index] x y
    if {$index == 0} {
      set cell $gate
      set net $output
    } else {
      set cell [odb::dbInst_create $block $master "${name}_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      [$cell findITerm GCLK] connect $net
      incr copies
    }
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    set moved 0
    foreach point $points member $members {
      if {$member != $index} continue
      set iterm [lindex $point 2]
      if {$index > 0} {
        $iterm disconnect
        $iterm connect $net
      }
      incr moved
    }
    puts [format "clones: %s drives %d registers around (%.0f, %.0f) um" [$cell getName] $moved [expr {$x / $scale}] [expr {$y / $scale}]]
  }
}
puts "clones: $copies copies of clock gates"
if {$copies} {
  global_connect
  detailed_placement
}
