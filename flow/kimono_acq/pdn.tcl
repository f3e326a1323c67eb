# Top power grid

# Connect cells, SRAMs and the partition
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build met1 rails, met4 straps north to south and met5 straps east to west over the whole die. The met5
# straps are the supply pins, fed at their east and west ends where the chip's grid continues.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Stop the met4 straps 1 um short of the code store, not 2. Its bottom edge lies 0.14 um above a met5 strap,
# so a 2 um halo ends the straps below it 1.34 um into that strap, too little for a via (PDN-0110). At 1 um
# they overlap it by 2.34 um and take their via.
set code_store [[ord::get_db_block] findInst u_code_store.u_macro]
if {$code_store eq "NULL"} { error "pdn: code store u_code_store.u_macro not found" }
define_pdn_grid -name code_store -voltage_domains CORE -macro -instances [$code_store getName] \
  -halo {2.0 1.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid code_store -layers {met4 met5}

# Join the met4 supply pins of the other SRAMs and the partition to the met5 straps that cross them. The grid
# takes each name as a pattern, so anchor it and escape its dots and brackets: as a bare name, u_refine also
# matched the 477 registers of u_refine_feed, which the grid then reported and skipped (PDN-1050).
set macros [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || $inst eq $code_store} continue
  format {^%s$} [string map {. \\. [ \\[ ] \\]} [$inst getName]]
}]
define_pdn_grid -name macros -voltage_domains CORE -macro -instances $macros -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
