# Clock tree estimates on the kit's rules

# Estimate the tree's wires by the kit's extraction rules of the slow corner, which the sign-off reads, instead of
# by the platform's layer values
source $::env(FLOW_SCRIPTS)/tie_padding.tcl
set_extraction_rules_file -flow $::env(CTS_RC_RULES)
puts "cts: estimates follow [file tail $::env(CTS_RC_RULES)]"
