# Final constraint checks

# List unconstrained endpoints and other timing setup faults for the flow gate
puts "finish check_setup"
check_setup -verbose
