# Parasitics of the routed partition for its timing view of one corner, in OpenROAD's extractor
# (ABSTRACT_EXTRACTOR = openroad in flow/flow.mk; the release 1.1 build used the router's own)
#
# The router's own extraction, with the same rules, puts the partition's registers 50 ps earlier at the slow corner
# (40 ps at typical, 32 ps at fast) than OpenROAD's extraction of the same layout, which the sign-off and the flat
# checks read (make view-insertion on run T41); timed from the same parasitics, both timers agree within a few ps.
# OpenROAD reads the routed partition as DEF.

foreach lef $::env(VIEW_PX_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_PX_DEF)

# Give each cut layer the kit's resistance per cut, from the extraction section of the kit's Magic technology file.
# The technology LEF gives cuts none (5 to 7 ps of the partition's insertion at the slow corner).
set tech_path $::env(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.tech
set stream [open $tech_path]
set in_extract 0
set cuts [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^extract\s*$} $line]} { set in_extract 1; continue }
  if {$in_extract && [regexp {^end\s*$} $line]} break
  # The section's default values come before its variants: keep the first value of each contact
  if {$in_extract && [regexp {^\s*contact\s+(\S+)\s+([0-9.]+)\s*$} $line -> names milliohms]} {
    foreach name [split $names ,] {
      if {![dict exists $cuts $name]} { dict set cuts $name [expr {$milliohms / 1000.0}] }
    }
  }
}
close $stream
foreach {layer contact} {mcon mcon via m2c via2 m3c via3 via3 via4 via4} {
  if {![dict exists $cuts $contact]} { error "view parasitics: no resistance of $contact in $tech_path" }
  [[ord::get_db_tech] findLayer $layer] setResistance [dict get $cuts $contact]
  puts "view parasitics: $layer at [dict get $cuts $contact] ohm per cut"
}

define_process_corner -ext_model_index 0 $::env(VIEW_PX_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_PX_RULES)
write_spef $::env(VIEW_PX_SPEF)
puts "view parasitics: extracted with [file tail $::env(VIEW_PX_RULES)] into [file tail $::env(VIEW_PX_SPEF)]"
