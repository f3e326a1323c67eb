# Kimono-ACQ top, revision B, functional constraints

source [file join [file dirname [info script]] kimono_acq_func.sdc]

# Sample link
set_input_delay {*}$core_clock -max 5.0 [get_ports {sample_data* sample_valid}]

# Result link
set_input_delay {*}$core_clock -max 5.0 [get_ports result_ready]
set_output_delay {*}$core_clock -max 5.0 [get_ports {result_data* result_valid}]
