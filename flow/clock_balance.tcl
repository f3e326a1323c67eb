# Balance the top's clock tree on the sign-off's extraction
#
# The tree builder balances the top's branches by the platform's wire estimates, and the kit's extraction rules,
# which the sign-off uses, read the long branches 0.3 to 0.4 ns slower than the short ones near the clock ports
# (runs T18 to T29 in the run record of the clock tree). This step reads the routed top as the sign-off does:
# extracted with the kit's rules of the slow corner, in OpenROAD, timed at the slow corner with clocks
# propagated. It measures every register and SRAM clock pin, finds the branches that reach their registers
# early, and plans a weaker size of a branch's cell or delay cells in front of it, as high in the tree as the latest
# register allows. The router puts the plan into the clock tree stage's database (flow/clock_plan.tcl), and the
# top is routed again.
#
# The partition counts with its clock pin's latency plus the clock tree arcs of its slow timing view at the slew
# that reaches the pin, as the top's tree builder and sign-off see it.

set out_dir $::env(BAL_DIR)
file mkdir $out_dir
set skew_aim $::env(BAL_SKEW_AIM)
set insertion_limit $::env(BAL_INSERTION_LIMIT)
# Slowest slew that a resized or added tree cell may leave at a clock pin that it drives, at the slow corner
set slew_limit $::env(BAL_SLEW_LIMIT)
# Delay cells the plan may use, in the order tried
set candidates $::env(BAL_CELLS)

proc say {text} {
  puts "balance: $text"
  flush stdout
}

foreach lef $::env(BAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(BAL_LIBS) {
  read_liberty $lib
}
read_def $::env(BAL_DEF)
read_sdc $::env(BAL_SDC)
if {[llength [get_ports -quiet test_mode]]} {
  set_case_analysis 0 [get_ports test_mode]
}
set_propagated_clock [all_clocks]

# Extract as the sign-off does, and time with the result
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $::env(BAL_RULES)
set spef [file join $out_dir top.spef]
write_spef $spef
read_spef $spef
worst_slack -max
say "extracted $::env(BAL_DEF) with [file tail $::env(BAL_RULES)]"

# The edge at a register's clock pin that launches it, or nothing for a clock gate
proc active_edge {cell pin_name} {
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    if {$from eq "NULL"} continue
    if {[$from name] eq $pin_name && [$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
      return [[lindex [$arcs timing_arcs] 0] from_edge_name]
    }
  }
  return ""
}

# Clock latency of a pin, midway between early and late, in ns from the clock's edge at its port
proc latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      return {}
    }
    set source [lindex [get_clocks $clock] 0]
    lappend values [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
  }
  list $clock [sta::time_sta_ui [expr {([lindex $values 0] + [lindex $values 1]) / 2}]]
}

# Every register and SRAM clock pin with its edge and kind
proc sinks {{skip ""}} {
  set result {}
  foreach pin [all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] eq $skip} continue
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} { error "balance: [get_full_name $pin] has no Liberty cell" }
    if {[string match sky130_sram_* [$cell name]]} {
      lappend result [list $pin rise memory]
      continue
    }
    set edge [active_edge $cell [get_property $pin lib_pin_name]]
    if {$edge ne ""} { lappend result [list $pin $edge register] }
  }
  return $result
}

# Clock tree arcs of the partition's view
source [file join [file dirname [file dirname [file normalize [info script]]]] checks view_arcs.tcl]
set partition_arcs [view_arcs $::env(BAL_PARTITION_VIEW)]
set partition_pin [get_pins $::env(BAL_PARTITION_PIN)]
say "partition counted by the clock tree arcs of [file tail $::env(BAL_PARTITION_VIEW)]"

# Earliest and latest register of the partition behind its pin, at the pin's slew
proc partition_range {} {
  set slew [get_property $::partition_pin slew_max_rise]
  list [table_at [dict get $::partition_arcs min_clock_tree_path] $slew] \
       [table_at [dict get $::partition_arcs max_clock_tree_path] $slew]
}

# The clock input of a tree cell: a clock gate's CLK, a buffer's or inverter's A
proc clock_input {inst} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} { return $pin }
  }
  error "balance: [get_full_name $inst] has no clock input"
}

# The tree cell that drives a pin's net, or nothing where a port drives it
proc tree_parent {pin} {
  set net [$pin net]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return [$driver instance]
  }
  return ""
}

# Record each sink's latency on every tree cell above it
array set low {}
array set high {}
array set memory_high {}
array set children {}
array set parent {}
array set cell_of {}
set roots {}
proc note {name value kind} {
  if {$kind eq "memory"} {
    if {![info exists ::memory_high($name)] || $value > $::memory_high($name)} { set ::memory_high($name) $value }
    return
  }
  if {![info exists ::low($name)] || $value < $::low($name)} { set ::low($name) $value }
  if {![info exists ::high($name)] || $value > $::high($name)} { set ::high($name) $value }
}
proc climb {pin values kind} {
  set child ""
  set inst [tree_parent $pin]
  while {$inst ne ""} {
    set name [get_full_name $inst]
    set ::cell_of($name) $inst
    foreach value $values { note $name $value $kind }
    if {$child ne ""} {
      set ::parent($child) $name
      if {![info exists ::children($name)] || $child ni $::children($name)} { lappend ::children($name) $child }
    }
    set child $name
    set inst [tree_parent [clock_input $inst]]
  }
  if {$child ne "" && $child ni $::roots} { lappend ::roots $child }
}

set sink_list [sinks [get_full_name [$partition_pin instance]]]
lappend sink_list [list $partition_pin rise partition]

# Measure every sink: return the registers' earliest and latest latency and the latest SRAM pin. With climb set,
# note each latency on the tree cells above its sink.
proc measure {sink_list {climb 0}} {
  set register_min ""
  set register_max ""
  set memory_max ""
  foreach sink $sink_list {
    lassign $sink pin edge kind
    set measured [latency $pin $edge]
    if {![llength $measured]} { error "balance: no propagated clock at [get_full_name $pin]" }
    set value [lindex $measured 1]
    set values [list $value]
    if {$kind eq "partition"} {
      lassign [partition_range] low high
      set values [list [expr {$value + $low}] [expr {$value + $high}]]
      set kind register
    }
    foreach v $values {
      if {$kind eq "memory"} {
        if {$memory_max eq "" || $v > $memory_max} { set memory_max $v }
      } else {
        if {$register_max eq "" || $v > $register_max} { set register_max $v }
        if {$register_min eq "" || $v < $register_min} { set register_min $v }
      }
    }
    if {$climb} { climb $pin $values $kind }
  }
  list $register_min $register_max $memory_max
}
lassign [measure $sink_list] register_min register_max memory_max
say [format "%d clock pins; registers %.3f to %.3f ns (skew %.3f), SRAM pins up to %.3f ns" [llength $sink_list] \
       $register_min $register_max [expr {$register_max - $register_min}] $memory_max]
lassign [partition_range] partition_low partition_high
set partition_latency [lindex [latency $partition_pin rise] 1]
say [format "partition pin at %.3f ns, slew %.3f ns; its registers at %.3f to %.3f ns" $partition_latency \
       [get_property $partition_pin slew_max_rise] [expr {$partition_latency + $partition_low}] \
       [expr {$partition_latency + $partition_high}]]

# Latency of one sink as the limits count it: a partition pin with the block's latest register behind it
proc sink_value {sink} {
  lassign $sink pin edge kind
  set value [lindex [latency $pin $edge] 1]
  if {$kind eq "partition"} { set value [expr {$value + [lindex [partition_range] 1]}] }
  return $value
}

# Stronger cells of a tree cell's own kind, largest first
proc stronger {master} {
  if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> prefix kind drive]} { return {} }
  set family [dict get {buf {buf clkbuf} clkbuf {buf clkbuf} bufbuf {buf clkbuf} inv {inv clkinv} clkinv {inv clkinv}
                        sdlclkp sdlclkp} $kind]
  set found {}
  foreach name $family {
    foreach size {16 12 8 6 4 2} {
      if {$size > $drive && [llength [get_lib_cells -quiet */$prefix${name}_$size]]} { lappend found $prefix${name}_$size }
    }
  }
  return $found
}

# Weaker cells of a tree cell's own kind, largest first
proc weaker {master} {
  if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> prefix kind drive]} { return {} }
  if {![dict exists {buf - clkbuf - inv - clkinv -} $kind]} { return {} }
  set found {}
  foreach size {12 8 6 4 2 1} {
    if {$size < $drive && [llength [get_lib_cells -quiet */$prefix${kind}_$size]]} { lappend found $prefix${kind}_$size }
  }
  return $found
}

# The output pin of a tree cell
proc clock_output {inst} {
  foreach name {GCLK X Y} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} { return $pin }
  }
  error "balance: [get_full_name $inst] has no clock output"
}

# Whether every pin given has its slew within the limit
proc slew_within {pins} {
  worst_slack -max
  foreach pin $pins {
    foreach side {slew_max_rise slew_max_fall} {
      if {[get_property $pin $side] > $::slew_limit} { return 0 }
    }
  }
  return 1
}
proc output_loads {inst} {
  get_pins -quiet -of_objects [get_nets -of_objects [clock_output $inst]] -filter "direction==input"
}
# Bring the latest sinks within the insertion aim first. The tree builder pads branches with small cells, and the
# kit's extraction reads some of them later than the builder estimated, most of all the SRAM clock pins behind
# their gates. For the latest sink, each tree cell above it is tried at each stronger size of its kind, and the
# one that brings that sink earliest is kept; this repeats until every sink lies within the aim or no size helps.
set insertion_aim $::env(BAL_INSERTION_AIM)
set resized {}
array set resized_to {}
for {set round 0} {$round < 60} {incr round} {
  worst_slack -max
  set latest ""
  set latest_value ""
  foreach sink $sink_list {
    set value [sink_value $sink]
    if {$latest_value eq "" || $value > $latest_value} { set latest $sink; set latest_value $value }
  }
  if {$latest_value <= $insertion_aim} break
  set best ""
  set best_value [expr {$latest_value - 0.005}]
  set inst [tree_parent [lindex $latest 0]]
  while {$inst ne ""} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    foreach candidate [stronger $master] {
      replace_cell $name $candidate
      worst_slack -max
      set value [sink_value $latest]
      # A stronger cell loads its driver more: keep the slew at its own input within the limit
      if {$value < $best_value && [slew_within [list [clock_input $inst]]]} {
        set best [list $name $candidate]
        set best_value $value
      }
    }
    if {[get_property $inst ref_name] ne $master} { replace_cell $name $master }
    set inst [tree_parent [clock_input $inst]]
  }
  if {$best eq ""} {
    say [format "no stronger cell brings %s (%.3f ns) earlier" [get_full_name [lindex $latest 0]] $latest_value]
    break
  }
  replace_cell {*}$best
  set resized_to([lindex $best 0]) [lindex $best 1]
  say [format "%-40s to %s: %s from %.3f to %.3f ns" {*}$best [get_full_name [lindex $latest 0]] $latest_value $best_value]
}
worst_slack -max
lassign [measure $sink_list 1] register_min register_max memory_max
say [format "%d cells sized up; %d clock pins on %d tree cells; registers %.3f to %.3f ns (skew %.3f), SRAM pins up to %.3f ns" \
       [array size resized_to] [llength $sink_list] [array size cell_of] $register_min $register_max \
       [expr {$register_max - $register_min}] $memory_max]

# Plan: delay each subtree whose earliest register is below the floor, at the highest cell where the delay keeps
# its latest register within the latest of all, and its SRAM pins within the insertion limit
set floor [expr {$register_max - $skew_aim}]
set plan {}
proc room {name} {
  set room [expr {$::register_max - $::high($name)}]
  if {[info exists ::memory_high($name)]} {
    set room [expr {min($room, $::insertion_limit - $::memory_high($name))}]
  }
  return $room
}
proc visit {name} {
  if {![info exists ::low($name)]} return
  set need [expr {$::floor - $::low($name)}]
  if {$need <= 0.01} return
  set room [room $name]
  set kids [expr {[info exists ::children($name)] ? $::children($name) : {}}]
  if {$room >= $need || ![llength $kids]} {
    if {$room > 0.05} { lappend ::plan [list $name $need $room] }
    return
  }
  foreach kid $kids { visit $kid }
}
foreach root $roots { visit $root }
say [format "floor %.3f ns: %d branches to delay" $floor [llength $plan]]

# Put a buffer in front of a pin, or take it out again
proc insert_before {pin master serial} {
  insert_buffer -buffer_cell $master -load_pins $pin -buffer_name clkbal_$serial -net_name clkbal_$serial
  return [get_cells clkbal_$serial*]
}
proc take_out {buffer pin} {
  set name [get_full_name $buffer]
  set input_net [get_nets -of_objects [get_pins $name/A]]
  set output_net [get_nets -of_objects [get_pins $name/X]]
  disconnect_pin $output_net $pin
  delete_instance $name
  delete_net $output_net
  connect_pin $input_net $pin
}

# Latency at a pin of the tree after the edits so far. An inserted cell takes the extracted parasitics off the net
# that it splits, and that net's wire delay, which the router keeps, would cancel the cell's own: a cell's delay is
# therefore read across the cell itself, from its input to the pin that it drives.
proc pin_latency {pin} {
  worst_slack -max
  set value [latency $pin rise]
  if {![llength $value]} { set value [latency $pin fall] }
  return [lindex $value 1]
}
set stream [open $::env(BAL_PLAN) w]
puts $stream "# Clock balance plan, written by flow/clock_balance.tcl from [file tail $::env(BAL_DEF)]"
puts $stream "# load pin, delay cells from the load back, location of the load's cell, wanted and planned delay (ns)"
foreach name [lsort [array names resized_to]] {
  puts $stream [list resize $name $resized_to($name)]
}
set total_cells 0
set serial 0
# Realize each delay in one of two ways, whichever comes nearer the wanted delay without passing the room:
# - the branch's own cell at a weaker size of its kind, read at the cell's output. Nothing is split, so the
#   extracted wires stay in place, and the step can be a few tens of ps.
# - up to three delay cells in a chain in front of the branch's cell, each read across itself, from its input to
#   the branch's clock input. A cell adds at least about 0.3 ns at the slow corner.
# Neither may leave a clock pin that it drives slower than the slew limit.
set weakened 0
foreach entry $plan {
  lassign $entry name need room
  set inst $cell_of($name)
  set location [[[ord::get_db_block] findInst $name] getLocation]
  set load [clock_input $inst]
  set original [get_property $inst ref_name]

  # A weaker size of the branch's cell
  set output [clock_output $inst]
  set before [pin_latency $output]
  set weak $original
  set weak_shift 0.0
  foreach candidate [weaker $original] {
    replace_cell $name $candidate
    set shift [expr {[pin_latency $output] - $before}]
    if {$shift > 0.0 && $shift <= $room + 0.005 && abs($need - $shift) < abs($need - $weak_shift)
        && [slew_within [output_loads $inst]]} {
      set weak $candidate
      set weak_shift $shift
    }
  }
  replace_cell $name $original

  # Delay cells in front of it
  set pin $load
  set chain {}
  set buffers {}
  set planned 0.0
  set remaining $need
  while {$remaining > 0.03 && [llength $chain] < 3} {
    incr serial
    set buffer [insert_before $pin [lindex $candidates 0] $serial]
    set input [get_pins [get_full_name $buffer]/A]
    set best ""
    set best_error ""
    set best_shift 0.0
    foreach candidate $candidates {
      replace_cell [get_full_name $buffer] $candidate
      set shift [expr {[pin_latency $load] - [pin_latency $input]}]
      if {$shift <= 0.0 || $planned + $shift > $room + 0.005 || ![slew_within [list $pin]]} continue
      set error [expr {abs($remaining - $shift)}]
      if {$best eq "" || $error < $best_error} {
        set best $candidate
        set best_error $error
        set best_shift $shift
      }
    }
    if {$best eq "" || $best_error >= $remaining} {
      take_out $buffer $pin
      break
    }
    replace_cell [get_full_name $buffer] $best
    lappend chain $best
    lappend buffers $buffer
    set planned [expr {$planned + $best_shift}]
    set remaining [expr {$remaining - $best_shift}]
    set pin $input
  }

  # Keep the nearer of the two
  if {$weak ne $original && abs($need - $weak_shift) < abs($need - $planned)} {
    foreach buffer $buffers { take_out $buffer $load }
    replace_cell $name $weak
    puts $stream [list resize $name $weak]
    incr weakened
    say [format "%-40s wanted %.3f, room %.3f, planned %.3f ns as %s" $name $need $room $weak_shift $weak]
    continue
  }
  say [format "%-40s wanted %.3f, room %.3f, planned %.3f ns with %s" $name $need $room $planned [join $chain ", "]]
  if {[llength $chain]} {
    puts $stream [list [get_full_name $load] $chain {*}$location [format %.3f $need] [format %.3f $planned]]
    incr total_cells [llength $chain]
  }
}
close $stream

# Measure again with the planned cells in place. The nets that they split lose their extracted wires here, so
# these figures read the branches early by those wires; the planned delays above are read across the cells.
worst_slack -max
lassign [measure $sink_list] register_min2 register_max2 memory_max2
say [format "planned %d cells and %d weaker sizes on %d branches: registers %.3f to %.3f ns (skew %.3f), %s" \
       $total_cells $weakened [llength $plan] $register_min2 $register_max2 [expr {$register_max2 - $register_min2}] \
       [format "SRAM pins up to %.3f ns" $memory_max2]]
say "wrote $::env(BAL_PLAN)"
