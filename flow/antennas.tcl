# Antenna repair after global route

# Repair with a 30% margin below the allowed ratios, because the SRAM and partition pins carry only an
# estimated gate area and the detailed routes come out longer than the global ones
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Report what the global routes still break
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
