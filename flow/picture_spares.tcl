# Picture of the spare clusters

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Highlight the spare cells, flops apart from gates, diodes and tie cells
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match spare_c* $name]} continue
  set group [expr {[string match *_sdfxtp_* $name] ? 1 : 0}]
  select -type Inst -name $name -highlight $group
  dict incr counts $group
}
if {![dict size $counts]} { error "picture: no spare cells in $::env(PICTURE_DEF)" }

# Hide every other cell, so that the clusters stand out over the macros
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Tracks/*" visible false
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG) with [dict get $counts 0] spare gates, diodes and tie cells and [dict get $counts 1] spare flops"
