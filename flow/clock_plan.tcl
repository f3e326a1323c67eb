# Put the clock balance plan into the top's database after the clock tree
#
# flow/clock_balance.tcl plans on the routed top, extracted as the sign-off extracts it: tree cells sized up on the
# late branches, weaker sizes and delay cells on the early ones. This script puts the plan into the database of the
# clock tree stage, and the flow then routes the top again from there. Applied on the routed top instead, with the
# touched nets routed again incrementally, the other wires held the tracks where the first route had run the
# clock nets: in the trial T79 a leaf net went from 0.66 to 2.2 mm round u_bst3, and its registers came 0.6 ns
# late at ss. Routed whole, every net finds its tracks again, and the top's detailed route takes seconds.
#
# Each delay cell goes where the cell that it feeds stands, and only the new and resized cells move in
# legalisation. The cells are held (dont_touch), so that later repairs keep the plan.

foreach lib $::env(PLAN_LIBS) {
  read_liberty $lib
}
read_db $::env(PLAN_ODB)
source [file join [file dirname [file normalize [info script]]] tie_padding.tcl]

proc read_clock_plan {path} {
  set stream [open $path]
  set entries {}
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend entries $line
  }
  close $stream
  return $entries
}

set entries [read_clock_plan $::env(PLAN_FILE)]
if {![llength $entries]} {
  puts "plan: the clock plan is empty, $::env(PLAN_ODB) left as it is"
  exit
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set serial 0
set new_cells {}
set resized 0
foreach entry $entries {
  # A tree cell at another size, in place
  if {[lindex $entry 0] eq "resize"} {
    lassign $entry - name master
    if {[$block findInst $name] eq "NULL"} { error "plan: no tree cell $name" }
    replace_cell $name $master
    lappend new_cells $name
    incr resized
    continue
  }
  # Delay cells in front of a load pin, the first nearest the load
  lassign $entry load_name chain x y
  set pin [get_pins $load_name]
  foreach master $chain {
    incr serial
    set buffer [insert_buffer -buffer_cell $master -load_pins $pin \
                  -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
                  -buffer_name clkbal_$serial -net_name clkbal_net_$serial]
    set name [get_full_name $buffer]
    lappend new_cells $name
    set pin [get_pins $name/A]
  }
}

# Legalise the new and resized cells alone
set held {}
set moving [lsort -unique $new_cells]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted $moving [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
set_dont_touch [get_cells $new_cells]
write_db $::env(PLAN_ODB)
puts "plan: $resized tree cells resized and $serial delay cells added on [llength $entries] entries: [join $new_cells {, }]"
