# Before the clock tree

source $::env(FLOW_SCRIPTS)/tie_padding.tcl
source $::env(FLOW_SCRIPTS)/kimono_acq/gate_clones.tcl
source $::env(CTS_ESTIMATES_TCL)
