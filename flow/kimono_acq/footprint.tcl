# Top footprint

source $::env(FLOW_SCRIPTS)/kimono_acq/pins.tcl

# Hold the metal revision tie cells. The tie fan-out repair that follows this step replaces every tie cell that is
# not dont_touch by new ones under other names beside each load, even where it has one load.
set revision_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match {u_axi_regs.u_metal_revision.g_bit*.u_tie} [$inst getName]]} continue
  $inst setDoNotTouch 1
  incr revision_ties
}
if {$revision_ties != 8} { error "footprint: $revision_ties metal revision tie cells, not 8" }
puts "footprint: $revision_ties metal revision tie cells held through the tie fan-out repair"
