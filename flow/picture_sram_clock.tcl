# Picture of the gated SRAM clock branches

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# Frame port 0's gate of the first wrapper named and the macro's clock pin that it drives, with a margin
set wrapper [lindex $::env(PICTURE_WRAPPERS) 0]
set gate [$block findInst $wrapper.u_port_gate0.u_cell]
set macro [$block findInst $wrapper.u_macro]
if {$gate eq "NULL" || $macro eq "NULL"} { error "picture: gate or macro of $wrapper not found" }
set pin_box [[$macro findITerm clk0] getBBox]
set gate_box [$gate getBBox]
set margin [expr {25.0 * $scale}]
set area [list [expr {(min([$gate_box xMin], [$pin_box xMin]) - $margin) / $scale}] \
               [expr {(min([$gate_box yMin], [$pin_box yMin]) - $margin) / $scale}] \
               [expr {(max([$gate_box xMax], [$pin_box xMax]) + $margin) / $scale}] \
               [expr {(max([$gate_box yMax], [$pin_box yMax]) + $margin) / $scale}]]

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
