# Revision C layout checks

foreach lef $::env(REVC_LEFS) {
  read_lef $lef
}
read_def $::env(REVC_PATCHED_DEF)
set block [ord::get_db_block]
set out $::env(REVC_DIR)

# Count the router's markers, antenna violations and wiring faults over the whole layout
detailed_route -check_only -output_drc $out/check_drc.rpt -verbose 0
set markers [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/antennas.rpt]
set faults [check_wiring]

# Count the instances taken by kind
set kinds {}
set taken {}
set stream [open $::env(REVC_TAKEN)]
foreach name [split [read $stream] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revc: no instance $name in $::env(REVC_PATCHED_DEF)"
  }
  dict incr kinds [[$inst getMaster] getName]
  lappend taken $inst
}
close $stream
dict for {kind count} $kinds {
  puts "revc: taken $count $kind"
}

# Name each taken instance under a marker, or beside one on a net that it joins, which the mapping can leave out
# A marker on the branches at a spare's pins can lie just outside the cell (0.16 um from spare_c071_buf_0 on run
# C57), so a marker within a margin counts when one of its nets is on the spare.
set scale [$block getDbUnitsPerMicron]
set margin [expr {5 * $scale}]
set stream [open $out/check_drc.rpt]
set sources {}
foreach line [split [read $stream] \n] {
  if {[regexp {srcs:(.*)$} $line -> list]} {
    set sources {}
    foreach item [split [string trim $list]] {
      if {[regexp {^net:(.+)$} $item -> name]} {
        lappend sources $name
      }
    }
    continue
  }
  if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
  foreach inst $taken {
    set box [$inst getBBox]
    if {[$box xMin] <= $x2 * $scale && [$box xMax] >= $x1 * $scale && [$box yMin] <= $y2 * $scale
        && [$box yMax] >= $y1 * $scale} {
      puts "revc: marker on [$inst getName] at ($x1, $y1)"
      continue
    }
    if {[$box xMin] - $margin > $x2 * $scale || [$box xMax] + $margin < $x1 * $scale
        || [$box yMin] - $margin > $y2 * $scale || [$box yMax] + $margin < $y1 * $scale} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $sources} {
        puts "revc: marker on [$inst getName] at ($x1, $y1), beside its net [$net getName]"
        break
      }
    }
  }
}
close $stream

# Count the antenna violations on the nets that the stage routed. Every other net keeps revision B's wires and
# gates, so a violation there is revision B's, judged by its sign-off, and is only named.
set touched {}
set stream [open $::env(REVC_TOUCHED)]
foreach name [split [read $stream] \n] {
  if {$name ne ""} { dict set touched $name 1 }
}
close $stream
set stream [open $out/antennas.rpt]
set net ""
set pin ""
set violating {}
foreach line [split [read $stream] \n] {
  if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
  if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
  if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} { dict set violating $net $pin 1 }
}
close $stream
set antennas 0
set pins [open $out/antenna_pins.txt w]
dict for {net pin_set} $violating {
  if {[dict exists $touched $net]} {
    incr antennas
    foreach pin [dict keys $pin_set] { puts $pins $pin }
  } else {
    puts "revc: antenna violation on $net, which the stage left as revision B has it"
  }
}
close $pins

puts "revc: patched layout: $markers router markers, $antennas antenna violations on routed nets, $faults wiring faults"
if {$markers || $antennas || $faults} {
  error "revc: the patched layout is not clean"
}
