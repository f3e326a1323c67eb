# Netlists of a routed level

read_db $::env(HANDOFF_ODB)

# Find the cells with no logic (taps, fill, decap and antenna diodes)
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {POWER|GROUND}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || $signal_pins eq {}} {
      lappend physical_masters [$master getName]
    }
  }
}
puts "netlist: [llength $physical_masters] cell types with no logic left out of the logical netlist"

write_verilog -remove_cells $physical_masters $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_POWER_NETLIST)
puts "netlist: wrote [file tail $::env(HANDOFF_NETLIST)] and [file tail $::env(HANDOFF_POWER_NETLIST)]"
