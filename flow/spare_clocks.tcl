# Spare flop clocks around the tree builder

set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match *sdfxtp* [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  }
}

# Name the clock port at the root of a net, through clock repeaters but through no gate, and only where the net
# carries the clock in its own phase (an even number of inverters)
proc ungated_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inversions % 2 ? "" : [$bterm getName]}] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(buf|bufbuf|inv)_} $master]} { return "" }
    incr inversions [regexp {__(clk)?inv_} $master]
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

if {$::env(SPARE_CLOCKS) eq "detach"} {
  # Take the spare flops off the clock roots before the tree is built, so that the builder shapes the tree for
  # the design's own registers alone; they join its leaves afterwards
  set detached 0
  foreach inst $spare_flops {
    set clock [$inst findITerm CLK]
    if {[$clock getNet] eq "NULL"} continue
    set port [ungated_root [$clock getNet]]
    if {$port eq ""} { error "spares: [$inst getName] is not on a clock root" }
    dict set ::spare_clock_domain [$inst getName] $port
    $clock disconnect
    incr detached
  }
  set handle [open $::env(SPARE_CLOCK_FILE) w]
  dict for {name port} $::spare_clock_domain { puts $handle "$name $port" }
  close $handle
  puts "spares: $detached spare flops taken off the clock roots before the tree"
} else {
  # Join each spare flop to the nearest leaf of its own clock's tree whose path from the port passes no gate
  set domains {}
  set handle [open $::env(SPARE_CLOCK_FILE)]
  foreach line [split [string trim [read $handle]] \n] {
    dict set domains [lindex $line 0] [lindex $line 1]
  }
  close $handle
  set leaves {}
  foreach net [$block getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" &&
          [[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
    if {!$registers} continue
    set port [ungated_root $net]
    if {$port eq "" || [$net getBTerms] ne ""} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} continue
    lappend leaves [list $net $port {*}[$driver getLocation]]
  }
  set joined 0
  set farthest 0
  foreach inst $spare_flops {
    if {![dict exists $domains [$inst getName]]} continue
    set port [dict get $domains [$inst getName]]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_port lx ly
      if {$leaf_port ne $port} continue
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "spares: no ungated leaf of $port for [$inst getName]" }
    [$inst findITerm CLK] connect $best
    incr joined
    set farthest [expr {max($farthest, $best_distance)}]
  }
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "spares: %d spare flops joined the nearest ungated leaf of their clock, at most %.0f um from its buffer" \
    $joined [expr {double($farthest) / $scale}]]
}
