# Macro placement

source $::env(FLOW_SCRIPTS)/floorplan_sizes.tcl
set block [ord::get_db_block]
set core_x $::env(TOP_MARGIN_X)
set core_y $::env(TOP_MARGIN_Y)

# Find one macro instance by the name of its wrapper
proc find_macro {wrapper} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp "(^|\[./\])$wrapper\[./\]u_macro\$" [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} { error "macros: [llength $found] macros found for $wrapper" }
  return [lindex $found 0]
}

# Place one macro at a core position in um and hold it there
proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "macros: %-28s %-4s at %9.3f %9.3f" [$inst getName] $orientation \
    [expr {double($left) / $scale}] [expr {double($bottom) / $scale}]]
}

# Place the burst banks mirrored, so that their port 0 faces north into the first channel
for {set bank 0} {$bank < 4} {incr bank} {
  place_at [find_macro u_bst$bank] [expr {$core_x + [lindex $bank_column_x $bank]}] \
    [expr {$core_y + [lindex $bank_row_y 0]}] MX
}

# Place the FFT banks upright: writes on port 0 from the south, reads on port 1 to the north
for {set bank 0} {$bank < 4} {incr bank} {
  place_at [find_macro u_fft$bank] [expr {$core_x + [lindex $bank_column_x $bank]}] \
    [expr {$core_y + [lindex $bank_row_y 1]}] R0
}

# Place replica and combiner banks upright, their port 0 facing the butterflies below
set column 0
foreach wrapper {u_rep0 u_rep1 u_cmb0 u_cmb1} {
  place_at [find_macro $wrapper] [expr {$core_x + [lindex $bank_column_x $column]}] \
    [expr {$core_y + [lindex $bank_row_y 2]}] R0
  incr column
}

# Place the code store in the north-west corner, flush with both edges
place_at [find_macro u_code_store] $core_x [expr {$core_y + $core_height - $code_store_height}] R0

# Place the partition at the north edge, east of the code store
set partition [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_refine"} continue
  set inst
}]
if {[llength $partition] != 1} { error "macros: [llength $partition] partitions found" }
place_at [lindex $partition 0] [expr {$core_x + $partition_x}] [expr {$core_y + $partition_y}] R0

# Keep the placer out of the gaps of the burst row and the replica row, whose wires need the tracks. The FFT
# row's gaps stay open for the register stage in front of the write ports.
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set blockages 0
foreach row {0 2} {
  for {set gap 0} {$gap < 3} {incr gap} {
    set left [expr {$core_x + [lindex $bank_column_x $gap] + $bank_width}]
    set bottom [expr {$core_y + [lindex $bank_row_y $row]}]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $scale)}] [expr {round($bottom * $scale)}] \
      [expr {round(($left + $macro_gap) * $scale)}] [expr {round(($bottom + $bank_height) * $scale)}]]
    $blockage setSoft
    incr blockages
  }
}
puts "macros: 14 macros placed, $blockages soft blockages in the macro gaps"
