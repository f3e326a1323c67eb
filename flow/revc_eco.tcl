# Revision C routing

foreach lef $::env(REVC_LEFS) {
  read_lef $lef
}
read_def $::env(REVC_START_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set out $::env(REVC_DIR)
set start_cells [llength [$block getInsts]]

# Read the edit list
proc edit_error {line text} {
  error "revc: $::env(REVC_EDITS):$line: $text"
}

proc find_iterm {line spec} {
  set slash [string last / $spec]
  if {$slash < 1} {
    edit_error $line "$spec is not INSTANCE/PIN"
  }
  set name [string range $spec 0 [expr {$slash - 1}]]
  set pin [string range $spec [expr {$slash + 1}] end]
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    edit_error $line "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    edit_error $line "[[$inst getMaster] getName] has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    edit_error $line "$spec is a supply pin"
  }
  return $iterm
}

proc find_net {line name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    edit_error $line "no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    edit_error $line "$name is a supply net"
  }
  if {[$net getSigType] eq "CLOCK"} {
    edit_error $line "$name is a clock net, which revision C keeps"
  }
  return $net
}

# Apply the edits, and note every net whose pins change
set touched {}
set gained {}
set edited {}
set stream [open $::env(REVC_EDITS)]
set number 0
set edits 0
while {[gets $stream text] >= 0} {
  incr number
  set text [string trim $text]
  if {$text eq "" || [string index $text 0] eq "#"} continue
  if {[regexp {^create\s+(\S+)$} $text -> name]} {
    if {[$block findNet $name] ne "NULL"} {
      edit_error $number "net $name exists"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
  } elseif {[regexp {^connect\s+(\S+)\s+to\s+(\S+)$} $text -> spec name]} {
    set iterm [find_iterm $number $spec]
    set net [find_net $number $name]
    if {[$iterm getNet] ne "NULL"} {
      edit_error $number "$spec is on [[$iterm getNet] getName]; disconnect it first"
    }
    $iterm connect $net
    dict set touched $name 1
    dict lappend gained $name $iterm
    dict set edited [[$iterm getInst] getName] 1
  } elseif {[regexp {^disconnect\s+(\S+)$} $text -> spec]} {
    set iterm [find_iterm $number $spec]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      edit_error $number "$spec is on no net"
    }
    find_net $number [$net getName]
    $iterm disconnect
    dict set touched [$net getName] 1
    dict set edited [[$iterm getInst] getName] 1
  } else {
    edit_error $number "cannot read '$text'"
  }
  incr edits
}
close $stream
puts "revc: $edits edits on [dict size $edited] instances, [dict size $touched] nets touched"

# Route the touched nets globally, with every other net's wires still counted as demand
# The touched nets keep their wires, from which the branches to the pins that they lose were pruned, so the
# router adds only the branches to new pins. A net routed anew from all its pins crossed the held wires far more
# often (run C7). The derating is 0.5 because the global route counts the held wires as too little demand.
set_routing_layers -signal $::env(REVC_MIN_LAYER)-$::env(REVC_MAX_LAYER)
set_global_routing_layer_adjustment $::env(REVC_MIN_LAYER)-$::env(REVC_MAX_LAYER) 0.5

# Lend each far new pin of a net that keeps its wires, with the net's driver, to a scratch net
# The global route skips a net that has wires, so a far branch was routed in detail without a guide. It ran on
# met4 over SRAM u_bst1 (run C28) or round it through the gap above the SRAM (runs C40 to C43), and its join at
# the nearest kept pin, remap19602/A1, was walled in. A branch from the driver gets a guide, and pins within
# 100 um of a kept pin routed clean without one.
proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set reach [expr {100 * $scale}]
set branches {}
dict for {name iterms} $gained {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  set driver ""
  set kept {}
  foreach iterm [$net getITerms] {
    if {$iterm in $iterms} continue
    lappend kept $iterm
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set far {}
  foreach iterm $iterms {
    lassign [centre $iterm] x y
    set distance inf
    foreach other $kept {
      lassign [centre $other] kept_x kept_y
      set distance [expr {min($distance, abs($x - $kept_x) + abs($y - $kept_y))}]
    }
    if {$distance > $reach} {
      lappend far $iterm
    }
  }
  if {$far eq ""} continue
  set scratch [odb::dbNet_create $block "revc_branch_[dict size $branches]"]
  foreach iterm [concat [list $driver] $far] {
    $iterm disconnect
    $iterm connect $scratch
  }
  dict set branches $name [list $scratch [concat [list $driver] $far]]
}
puts "revc: [dict size $branches] nets get a guide from their driver to their far new pins"
global_route -guide_file $out/route.guide -verbose

# Give each branch's guides back to its net
dict for {name branch} $branches {
  lassign $branch scratch iterms
  set net [$block findNet $name]
  foreach guide [$scratch getGuides] {
    odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbNet_destroy $scratch
}

# Hold every other net as a special net whose wires are fixed shapes
# The router moves regular wires of untouched nets to make way, whatever their wire type or dont_touch, so
# each held net's wire becomes special boxes of the same shapes, which it routes round and never moves.
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "revc: $held nets held as $boxes fixed shapes"

# Route the touched nets in detail
# Route without timing, because the router's antenna cure may otherwise add a repeater; bridges cure them here
detailed_route -no_timing -bridge_antennas -output_drc $out/route_drc.rpt -verbose 1

# Check what was routed
set markers [drt::detailed_route_num_drvs]
set antennas 0
dict for {name -} $touched {
  incr antennas [check_antennas -net $name]
}
set cells [llength [$block getInsts]]
if {$cells != $start_cells} {
  error "revc: the router left $cells cells where the start had $start_cells"
}

# Write the touched nets, without the held shapes
# A DEF path cannot hold a patch that is odd in both directions (ODB-0465), and the splice takes only the
# touched nets from this file.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
  }
}
write_def $out/routed.def

# Report every touched net
set report [open $out/nets.csv w]
puts $report "net,pins,length_um,vias"
set total_length 0.0
set total_vias 0
dict for {name -} $touched {
  set net [$block findNet $name]
  set length 0.0
  set vias 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {[$wire getLength] / double($scale)}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        incr vias
      }
    }
  }
  set total_length [expr {$total_length + $length}]
  incr total_vias $vias
  puts $report [format "%s,%d,%.2f,%d" $name [llength [$net getITerms]] $length $vias]
  puts [format "revc: net %s, %d pins, %.1f um, %d vias" $name [llength [$net getITerms]] $length $vias]
}
close $report
foreach {file names} [list touched.txt [dict keys $touched] edited.txt [dict keys $edited]] {
  set stream [open $out/$file w]
  puts $stream [join $names \n]
  close $stream
}
puts [format "revc: %d nets routed, %.1f um and %d vias, %d router markers, %d antenna violations" \
  [dict size $touched] $total_length $total_vias $markers $antennas]
