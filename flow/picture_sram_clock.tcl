# Picture of the gated SRAM clock branches

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Frame the macros named, with a margin for the cells beside them
set west ""
set east ""
set south ""
set north ""
foreach wrapper $::env(PICTURE_WRAPPERS) {
  set macro [$block findInst $wrapper.u_macro]
  if {$macro eq "NULL"} { error "picture: macro $wrapper.u_macro not found" }
  set box [$macro getBBox]
  foreach {name value pick} [list west [$box xMin] min east [$box xMax] max south [$box yMin] min north [$box yMax] max] {
    set current [set $name]
    set $name [expr {$current eq "" ? $value : ($pick eq "min" ? min($current, $value) : max($current, $value))}]
  }
}
set margin [expr {60.0 * $scale}]
set area [list [expr {($west - $margin) / $scale}] [expr {($south - $margin) / $scale}] \
               [expr {($east + $margin) / $scale}] [expr {($north + $margin) / $scale}]]

# Highlight the port gates and the gated nets that they drive
set port_gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_(bst[0-3]|fft[0-3]|rep[01]|cmb[01]|code_store)\.u_port_gate[01]\.} $name]} continue
  select -type Inst -name [string map {. \\. [ \\[ ] \\]} $name] -highlight 0
  incr port_gates
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      select -type Net -name [string map {. \\. [ \\[ ] \\]} [[$iterm getNet] getName]] -highlight 1
    }
  }
}
if {$port_gates != 26} { error "picture: found $port_gates port gates, expected 26" }

save_image -area $area -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG) with $port_gates port gates"
