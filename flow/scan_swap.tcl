# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no net scan_en" }

# Replace every plain flop by its scan twin of the same drive, with the enable on scan_en
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__dfxtp_([124])$} $master_name -> drive]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

# Stop if any flop is left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match *sdfxtp* [$master getName]] && ![string match *clkp* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }
puts "scan: $swapped flops swapped for scan flops, enable on scan_en"
