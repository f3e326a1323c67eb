# Worst paths of a placed level at the slow corner

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize setup and hold, then list the worst endpoints and the worst paths in full
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3 > $::env(REPORT_DIR)/setup_ends.txt
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $::env(REPORT_DIR)/setup_paths.txt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 3 > $::env(REPORT_DIR)/hold_ends.txt
puts "paths: reports in $::env(REPORT_DIR)"
