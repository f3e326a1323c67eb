# Top level before the clock tree

source $::env(CTS_ESTIMATES_TCL)
set ::env(SPARE_CLOCKS) detach
source $::env(FLOW_SCRIPTS)/spare_clocks.tcl
