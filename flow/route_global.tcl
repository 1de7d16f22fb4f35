# global route, then repair on its parasitics

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_cts.odb
set block [ord::get_db_block]

# global route
# Metal2 and Metal3 carry most pin access and the local wiring, so they keep more spare room
# than the upper layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ROUNDS) -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/5_1_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# repair
# Drivers were sized on placement wires, and the routed ones are longer where they pass the
# SRAM columns. The repaired cells are routed afresh by the next stage, which runs the
# global router again in full: incremental routing after repair_design had not finished
# after 25 minutes in run r008.
set_dont_use $::env(REPAIR_DONT_USE)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(BUILD_DIR)/5_1_global_route.odb
