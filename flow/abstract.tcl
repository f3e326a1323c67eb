# Partition views for one corner

read_liberty $::env(ABSTRACT_LIB)
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
read_spef $::env(ABSTRACT_SPEF)
set_propagated_clock [all_clocks]

# Write the arcs from the pins with no source latency, since the top's tree drives the clock pin. The clock
# tree path arcs then hold the partition's own insertion delay, which the top's tree allows for.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name acq_refine_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_DIR)/acq_refine_$::env(ABSTRACT_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/acq_refine.lef

# Report the insertion delay that the view carries
report_clock_latency
report_clock_min_period

# Give every input pin a gate area, so that antenna repair at the top sees the nets into the partition
set lef_path $::env(ABSTRACT_DIR)/acq_refine.lef
set lef_file [open $lef_path]
set lines [split [read $lef_file] "\n"]
close $lef_file
set marked 0
set lef_file [open $lef_path w]
foreach line $lines {
  puts $lef_file $line
  if {[regexp {^\s*DIRECTION INPUT ;} $line]} {
    puts $lef_file "    ANTENNAGATEAREA 0.06 ;"
    incr marked
  }
}
close $lef_file
if {$marked == 0} { error "views: no input pin found in $lef_path" }
puts "views: acq_refine_$::env(ABSTRACT_CORNER).lib and acq_refine.lef, gate area on $marked inputs"
