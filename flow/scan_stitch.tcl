# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set async_inputs $::env(SCAN_ASYNC_INPUTS)
set ::scan_buffers {__(clk)?buf_}

# Follow a net back through the cells that match a pattern to the input port that drives it
proc source_port {net through} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![regexp $through [[$inst getMaster] getName]]} { return "" }
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# Find the net that a scan input port drives, past any input buffer
proc scan_in_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp $::scan_buffers [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { error "scan: open buffer after $port" }
  }
  return $net
}

# Take the scan inputs that drive nothing yet as this level's own chains, since the others feed a partition
set chain_ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set loads [lmap iterm [[scan_in_net [$bterm getName]] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {![llength $loads]} { lappend chain_ports $index }
}
set chain_ports [lsort -integer $chain_ports]
if {![llength $chain_ports]} { error "scan: no free scan input" }
puts "scan: own chains on scan ports [join $chain_ports {, }]"

# Sort the scan flops by clock source
set clock_cells {__(clk)?(buf|inv)_|__s?dlclkp_}
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match *sdfxtp* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet] $clock_cells]
  if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
  dict lappend domains $clock $inst
  lappend flops $inst
}
puts "scan: [llength $flops] scan flops, [join [lmap {clock insts} $domains {format "%s %d" $clock [llength $insts]}] {, }]"

# Find each synchronizer's first flop, whose data come from an asynchronous input, and its second flop
set buffers {__(clk)?(buf|inv)_}
set first_stage {}
foreach inst $flops {
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [source_port $data $buffers] in $async_inputs} {
    set second {}
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set load_master [[$load getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "D" && [string match *sdfxtp* $load_master]} {
          lappend second $load
        } elseif {[regexp $buffers $load_master]} {
          set output [$load findITerm X]
          if {$output eq "NULL"} { set output [$load findITerm Y] }
          lappend nets [$output getNet]
        }
      }
    }
    if {[llength $second] != 1} { error "scan: synchronizer flop [$inst getName] feeds [llength $second] flops" }
    dict set first_stage [$inst getName] [lindex $second 0]
  }
}
set second_names [lmap {name second} $first_stage {$second getName}]

# Order a domain's flops in vertical strips, up one strip and down the next
proc strip_order {insts strips} {
  set placed [lsort -real -index 1 [lmap inst $insts {
    list $inst {*}[$inst getLocation]
  }]]
  set per_strip [expr {max(1, ([llength $placed] + $strips - 1) / $strips)}]
  set ordered {}
  for {set strip 0} {$strip * $per_strip < [llength $placed]} {incr strip} {
    set members [lrange $placed [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]
    set members [lsort -real -index 2 {*}[expr {$strip % 2 ? "-decreasing" : ""}] $members]
    lappend ordered {*}[lmap member $members {lindex $member 0}]
  }
  return $ordered
}

# Build one sequence, core domain first, each synchronizer's second flop right after its first
set chain_count [llength $chain_ports]
set sequence {}
set domain_order [lsort [dict keys $domains]]
if {"clk_core" in $domain_order} {
  set domain_order [linsert [lsearch -all -inline -not $domain_order clk_core] 0 clk_core]
}
foreach clock $domain_order {
  set members [lmap inst [dict get $domains $clock] {
    if {[$inst getName] in $second_names} continue
    set inst
  }]
  foreach inst [strip_order $members $chain_count] {
    lappend sequence [list $clock $inst]
    if {[dict exists $first_stage [$inst getName]]} {
      lappend sequence [list $clock [dict get $first_stage [$inst getName]]]
    }
  }
}

# Cut the sequence into chains whose lengths differ by one at most, never between a synchronizer's two flops
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {round(double([llength $sequence]) * ($chain + 1) / $chain_count) - 1}]
  if {$end < [llength $sequence] - 1 && [dict exists $first_stage [[lindex $sequence $end 1] getName]]} {
    incr end
  }
  lappend chains [lrange $sequence $start $end]
  set start [expr {$end + 1}]
}

# Hang a scan output port, or the buffer before it, on a flop output, and drop the tie cell that held it low
proc hang_scan_out {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver ne "" && [regexp $::scan_buffers [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {![string match *conb* [[$tie getMaster] getName]]} continue
    $iterm disconnect
    set used [lmap output [$tie getITerms] { if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue; set output }]
    if {![llength $used]} { odb::dbInst_destroy $tie }
    break
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Stitch each chain from its scan input to its scan output, with a lockup latch where the clock changes
set latches 0
set lengths {}
foreach port_index $chain_ports chain $chains {
  set previous [scan_in_net "scan_in\[$port_index\]"]
  set previous_clock ""
  set previous_inst ""
  foreach item $chain {
    lassign $item clock inst
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dlxtn_1] "scan_lockup_$latches"]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_net_$latches"]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous $latch_net
      incr latches
    }
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
    set previous_clock $clock
    set previous_inst $inst
  }
  hang_scan_out "scan_out\[$port_index\]" $previous
  lappend lengths [llength $chain]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, $latches lockup latches, [dict size $first_stage] synchronizers kept in order"

# Put a buffer beside every scan port of this level that has none. The scan ports had no loads when the flow
# buffered the ports, so a chain's first flop would load the pin directly and its last flop would drive the
# pin and the wire beyond it alone.
proc buffer_scan_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set iterms [$net getITerms]
  set buffered [lmap iterm $iterms {
    if {![regexp $::scan_buffers [[[$iterm getInst] getMaster] getName]]} continue
    set iterm
  }]
  if {[llength $iterms] == 1 && [llength $buffered] == 1} { return 0 }
  set name [regsub -all {\W+} $port _]
  set scale [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "scan_port_buffer_$name"]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + round(5.0 * $scale)}]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block "scan_port_net_$name"]
  if {[$bterm getIoType] eq "INPUT"} {
    # Keep the input port on its own net, which the netlist names after the port, and move the loads
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $port_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  } else {
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $net
  }
  return 1
}

set port_buffers 0
foreach port_index $chain_ports {
  foreach port [list "scan_in\[$port_index\]" "scan_out\[$port_index\]"] {
    incr port_buffers [buffer_scan_port $port]
  }
}
puts "scan: $port_buffers buffers added beside the scan ports"
