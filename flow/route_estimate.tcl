# Global route estimate of a placed level

read_db $::env(ESTIMATE_ODB)

# Route signals on met1 to met4 with the platform's adjustment, as the flow's global route will
set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_report_file $::env(ESTIMATE_DIR)/congestion.rpt -allow_congestion -verbose
write_guides $::env(ESTIMATE_DIR)/route.guide
puts "estimate: congestion report in $::env(ESTIMATE_DIR)/congestion.rpt"
