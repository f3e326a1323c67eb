# Floorplan positions derived from flow/floorplan.mk

set core_width $::env(TOP_CORE_WIDTH)
set core_height $::env(TOP_CORE_HEIGHT)
set macro_gap $::env(MACRO_GAP)
set bank_width 683.1
set bank_height 416.54
set code_store_width 479.78
set code_store_height 397.5

# Four bank columns flush with the east core edge, west to east
set bank_column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_column_x [expr {$core_width - (4 - $column) * $bank_width - (3 - $column) * $macro_gap}]
}

# Bank rows from south to north, each on a row boundary: burst, FFT, replica and combiner
set row_height 2.72
set bank_row_y [list $::env(PORT_BAND)]
foreach channel [list $::env(CHANNEL_1) $::env(CHANNEL_2)] {
  set y [expr {[lindex $bank_row_y end] + $bank_height + $channel}]
  lappend bank_row_y [expr {ceil($y / $row_height - 1e-6) * $row_height}]
}

# Partition at the north edge, east of the code store
set partition_x [expr {$code_store_width + $::env(PARTITION_GAP)}]
set partition_y [expr {$core_height - $::env(PARTITION_HEIGHT)}]

# Clock trunk in the middle gap, feed and records through the east gap
set middle_gap_x [expr {[lindex $bank_column_x 1] + $bank_width + $macro_gap / 2.0}]
set east_gap_x [expr {[lindex $bank_column_x 2] + $bank_width + $macro_gap / 2.0}]
