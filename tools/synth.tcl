# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir
puts "synth: $top into $out_dir"

# Read the slow cells first, since the first library sets the units
set_thread_count $::env(SYNTH_THREADS)
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
flow_source $::env(SYNTH_WIRE_RC)

# Keep scan twins, enable flops and reset flops out, so that every register maps to a plain flop that the
# floorplan step can swap for its scan twin
set_dont_use $::env(SYNTH_DONT_USE)

# Keep every register of the text under its own name, so that sign-off can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Read the text
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Count the sign-off's on-chip variation in the layout estimate of the top, whose clock tree is 3.5 ns deep
# at the slow corner. Without it the estimate leaves 0.02 ns to spare, and the 5% on the data path and on
# the branches of the tree then cost the deepest paths 0.8 ns after routing (run T18: the NCO's septuple,
# 9.9 ns of cells). A skew of 0.3 of the estimated tree stands for the branches.
if {$top eq "kimono_acq"} {
  set_layout_estimate -figures {derate 0.05 skew 0.3}
}

# Build
synthesize -effort high
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
