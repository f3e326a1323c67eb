# Spare cell check

if {[info exists ::env(STAGE_ODB)]} {
  read_db $::env(STAGE_ODB)
}
set block [ord::get_db_block]
set stage [expr {[info exists ::env(STAGE_ODB)] ? [file tail $::env(STAGE_ODB)] : "this session"}]
set faults {}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Follow a net back through repeaters to the input port that drives it, and name it inverted behind an odd
# number of inverters
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "[$bterm getName][expr {$inversions % 2 ? " inverted" : ""}]" }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(buf|bufbuf|inv|bufinv|dlybuf4s\d+|dlygate4sd\d|dlymetal6s\d)_} $master]} { return "" }
    incr inversions [regexp {__(clk)?(bufinv|inv)_} $master]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input [$iterm getNet] }
    }
    if {$input eq ""} { return "" }
    set net $input
  }
  return ""
}

# Tell whether a pin sits on a spare tie cell's low output
proc on_spare_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match spare_c*_tie_* [[$driver getInst] getName]]
                && [[$driver getMTerm] getName] eq "LO"}]
}

# Read the list that the spare script wrote
set stream [open $::env(SPARE_LIST)]
set entries [split [string trim [read $stream]] "\n"]
close $stream
if {![llength $entries]} { lappend faults "the list $::env(SPARE_LIST) is empty" }

# Check each spare's place, kind and connections
set counts {}
foreach entry $entries {
  lassign $entry name master role clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  set now [[$inst getMaster] getName]
  if {$role eq "flop" ? ![string match sky130_fd_sc_hd__sdfxtp_* $now] : $now ne $master} {
    lappend faults "$name is a $now, not a $master"
  }
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  switch $role {
    flop {
      if {![on_spare_tie [$inst findITerm D]]} { lappend faults "$name: D is not on a spare tie cell" }
      set enable [$inst findITerm SCE]
      if {[$enable getNet] eq "NULL" || [source_port [$enable getNet]] ne "scan_en"} {
        lappend faults "$name: SCE does not reach scan_en"
      }
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] eq "NULL" || [source_port [$clock_pin getNet]] ne $clock} {
        lappend faults "$name: CLK does not reach $clock through repeaters alone"
      }
      set chain_in [$inst findITerm SCD]
      if {[$chain_in getNet] eq "NULL" || ([driver_of [$chain_in getNet]] eq "" && ![llength [[$chain_in getNet] getBTerms]])} {
        lappend faults "$name: SCD is not on a chain"
      }
      set chain_out [[$inst findITerm Q] getNet]
      if {$chain_out eq "NULL" || [llength [$chain_out getITerms]] + [llength [$chain_out getBTerms]] < 2} {
        lappend faults "$name: Q drives no chain"
      }
    }
    gate {
      if {![$inst isDoNotTouch]} { lappend faults "$name has lost dont_touch" }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![on_spare_tie $iterm]} {
          lappend faults "$name: [[$iterm getMTerm] getName] is not on a spare tie cell"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          lappend faults "$name: [[$iterm getMTerm] getName] drives a load"
        }
      }
    }
    diode -
    tie {
      if {![$inst isDoNotTouch]} { lappend faults "$name has lost dont_touch" }
    }
  }
  dict incr counts $role
}

# Check the metal revision tie cells, one load each on HI or LO
set revision_ties [expr {[info exists ::env(SPARE_REVISION_TIES)] && $::env(SPARE_REVISION_TIES) ne "" ? $::env(SPARE_REVISION_TIES) : 0}]
set units [$block getDbUnitsPerMicron]
set farthest 0.0
set revision_diodes 0
set plain_names {}
if {$revision_ties} {
  foreach inst [$block getInsts] {
    dict set plain_names [string map {\\ {}} [$inst getName]] $inst
  }
}
for {set bit 0} {$bit < $revision_ties} {incr bit} {
  set name "u_axi_regs.u_metal_revision.g_bit\[$bit\].u_tie"
  set inst [expr {[dict exists $plain_names $name] ? [dict get $plain_names $name] : "NULL"}]
  if {$inst eq "NULL"} {
    lappend faults "$name is gone"
    continue
  }
  # Count the antenna diodes apart: the antenna repair after global routing puts one on a long tie net, and a
  # diode carries no logic, so the bit still follows the one load
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[string match sky130_fd_sc_hd__diode_* [[[$load getInst] getMaster] getName]]} {
        incr revision_diodes
      } else {
        lappend loads $load
      }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { lappend faults "$name drives a port" }
  }
  if {[llength $loads] != 1} { lappend faults "$name has [llength $loads] loads" }

  # Follow the load through the read multiplexer to the flops that it reaches
  set flops {}
  set seen {}
  set pending [lmap load $loads {$load getInst}]
  while {[llength $pending] && [llength $seen] < 200} {
    set pending [lassign $pending cell]
    if {[dict exists $seen [$cell getName]]} continue
    dict set seen [$cell getName] 1
    if {[[$cell getMaster] isSequential]} {
      lappend flops $cell
      continue
    }
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { lappend pending [$load getInst] }
      }
    }
  }
  set register "u_axi_regs.axi_rdata\[[expr {$bit + 8}]\]"
  if {[llength $pending] || [llength $flops] != 1 || [string first $register [string map {\\ {}} [[lindex $flops 0] getName]]] != 0} {
    lappend faults "$name reaches [llength $flops] flops ([join [lmap flop [lrange $flops 0 3] {$flop getName}] {, }]), not $register alone"
    continue
  }
  set flop [lindex $flops 0]
  set distance [expr {(abs([lindex [$inst getLocation] 0] - [lindex [$flop getLocation] 0])
                       + abs([lindex [$inst getLocation] 1] - [lindex [$flop getLocation] 1])) / double($units)}]
  set farthest [expr {max($farthest, $distance)}]
}
if {$revision_ties && $farthest > $::env(SPARE_REVISION_REACH)} {
  lappend faults [format "a metal revision tie cell lies %.0f um from its read-data register, over %s um" $farthest $::env(SPARE_REVISION_REACH)]
}

# Report
set summary [join [lmap {role count} $counts {format "%s %d" $role $count}] {, }]
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "spares: FAULT $fault" }
  puts "spares: FAIL at $stage, [llength $faults] faults over [llength $entries] listed cells ($summary)"
  exit 1
}
puts "spares: PASS at $stage, [llength $entries] listed cells present and connected ($summary)"
if {$revision_ties} {
  puts [format "spares: PASS at %s, %d metal revision tie cells with one load each, at most %.0f um from their read-data registers, %d antenna diodes on their nets" \
    $stage $revision_ties $farthest $revision_diodes]
}
