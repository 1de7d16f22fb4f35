# routing of the repaired design: global route, antennas, fill, detailed route

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/5_1_global_route.odb
set block [ord::get_db_block]

# global route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $::env(GRT_ROUNDS) -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/5_2_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas
# Diodes sit by the gate of each net over the ratio, with a margin for the detailed
# router's longer wires.
if {[check_antennas]} {
  repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ROUNDS) -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
}
write_guides $::env(BUILD_DIR)/5_route.guide

# fill
# Filler cells without decap, placed before detailed routing, leave Metal1 clean.
filler_placement $::env(FILL_CELLS)
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/5_route_drc.rpt -droute_end_iter $::env(DRT_ROUNDS) -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/5_route_antenna.rpt
write_db $::env(BUILD_DIR)/5_route.odb
