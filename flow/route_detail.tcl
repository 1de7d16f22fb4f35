# routing: global route, antenna repair, fill, detailed route

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_cts.odb
set block [ord::get_db_block]

# global route
# Metal2 and Metal3 carry most pin access and the local wiring, so they keep more spare room
# than the upper layers, which halves detailed routing on this kit.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The last overflow lies in a few spots beside the lower channels, which detailed routing
# clears, so global routing stops after a fixed number of rounds.
global_route -congestion_iterations $::env(GRT_ROUNDS) -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/5_global_route_congestion.rpt
write_guides $::env(BUILD_DIR)/5_route.guide

# Nets that detour round the SRAM columns come out far longer than placement guessed (a
# buf_1 on 0.87 pF of reset wire). Repair on these parasitics is left to the final ECO on
# extracted ones: here the incremental global route after repair_design had not finished
# after 25 minutes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(BUILD_DIR)/5_1_global_route.odb

# antennas
# Repair here reroutes each round with the incremental global router, which stalled after
# repair_design on this design, so diodes go in at the final ECO after detailed routing.
check_antennas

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
