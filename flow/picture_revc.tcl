# Picture of revision C's rerouted nets

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Highlight the nets that the stage routed, and the spares that it took
proc read_names {path} {
  set stream [open $path]
  set names [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
  close $stream
  return $names
}
set nets 0
foreach name [read_names $::env(PICTURE_NETS)] {
  if {[$block findNet $name] eq "NULL"} { error "picture: net $name is not in $::env(PICTURE_DEF)" }
  select -type Net -name $name -highlight 0
  incr nets
}
set cells 0
foreach name [read_names $::env(PICTURE_CELLS)] {
  if {[$block findInst $name] eq "NULL"} { error "picture: cell $name is not in $::env(PICTURE_DEF)" }
  select -type Inst -name $name -highlight 1
  incr cells
}
if {$nets == 0} { error "picture: no rerouted net listed in $::env(PICTURE_NETS)" }

# Show the macros and the routed nets faintly, so that the change stands out over the unchanged base
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/*" visible false
gui::set_display_controls "Tracks/*" visible false
set die [$block getDieArea]
set scale [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($scale)}] [expr {[$die yMax] / double($scale)}]] \
  -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG) with $nets rerouted nets and $cells taken spares"
