# Picture of the port band

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Frame the band from the slot's west end to the east edge, up to the lowest macro
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set top [expr {min($top, [[$inst getBBox] yMin])}]
  }
}
set west [[[$block findBTerm axi_irq] getBBox] xMin]
set area [list [expr {$west / $scale - 50.0}] 0 [expr {[[$block getDieArea] xMax] / $scale}] [expr {$top / $scale + 40.0}]]

save_image -area $area -resolution 2.0 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG)"
