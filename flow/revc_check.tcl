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
set stream [open $::env(REVC_TAKEN)]
foreach name [split [read $stream] \n] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "revc: no instance $name in $::env(REVC_PATCHED_DEF)"
  }
  dict incr kinds [[$inst getMaster] getName]
}
close $stream
dict for {kind count} $kinds {
  puts "revc: taken $count $kind"
}

puts "revc: patched layout: $markers router markers, $antennas antenna violations, $faults wiring faults"
if {$markers || $antennas || $faults} {
  error "revc: the patched layout is not clean"
}
