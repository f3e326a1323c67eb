# Block views for one corner

foreach lib $::env(ABSTRACT_LIB) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)

# Take the given parasitics, or extract them with the kit's rules of this corner, as the sign-off does
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  puts "views: parasitics read from [file tail $::env(ABSTRACT_SPEF)]"
} else {
  define_process_corner -ext_model_index 0 $::env(ABSTRACT_CORNER)
  extract_parasitics -ext_model_file $::env(ABSTRACT_RULES)
  set spef_path $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER).spef
  write_spef $spef_path
  read_spef $spef_path
  puts "views: extracted with [file tail $::env(ABSTRACT_RULES)] into [file tail $spef_path]"
}
set_propagated_clock [all_clocks]

# Write the arcs from the pins with no source latency, since the parent's tree drives the clock pin. The clock
# tree path arcs then hold the block's own insertion delay, which the parent's tree allows for.
set_clock_latency -source 0 [all_clocks]
set view_name $::env(ABSTRACT_NAME)_$::env(ABSTRACT_CORNER)
write_timing_model -library_name $view_name $::env(ABSTRACT_DIR)/$view_name.lib
set lef_path $::env(ABSTRACT_DIR)/$::env(ABSTRACT_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Report the insertion delay that the view carries
report_clock_latency
report_clock_min_period

# Give every input pin a gate area, so that antenna repair in the parent sees the nets into the block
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
puts "views: $view_name.lib and [file tail $lef_path], gate area on $marked inputs"
