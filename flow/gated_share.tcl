# Registers behind clock gates

foreach lef $::env(GATED_LEFS) {
  read_lef $lef
}
read_def $::env(GATED_DEF)
set block [ord::get_db_block]

# Find the cell that drives an instance's clock pin, or nothing at a port
proc clock_driver {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} { return [$driver getInst] }
  }
  return ""
}

# Climb from a clock pin through the tree's buffers and inverters, and tell whether a clock gate stands above
proc behind_gate {inst pin_name} {
  set driver [clock_driver $inst $pin_name]
  while {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[string match *dlclkp* $master]} { return 1 }
    if {![regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)} $master]} { return 0 }
    set driver [clock_driver $driver A]
  }
  return 0
}

# Count every flop and every SRAM clock pin
set flops 0
set gated 0
set gates 0
set sram_pins 0
set sram_gated 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master]} { incr gates; continue }
  if {[string match sky130_sram_* $master]} {
    foreach pin {clk0 clk1} {
      incr sram_pins
      incr sram_gated [behind_gate $inst $pin]
    }
    continue
  }
  if {![regexp {__s?dfx?[a-z]*_[0-9]+$} $master] || [$inst findITerm CLK] eq "NULL"} continue
  incr flops
  incr gated [behind_gate $inst CLK]
}
if {$flops == 0} { error "gated: no flop found in $::env(GATED_DEF)" }
puts [format "gated: %s: %d clock gates, %d of %d flops behind a gate (%.1f%%), %d of %d SRAM clock pins" \
        [$block getName] $gates $gated $flops [expr {100.0 * $gated / $flops}] $sram_gated $sram_pins]
