# setup and hold repair with the trees built
# The SDC is read with the trees in place, so that clocks are propagated and the port
# budgets count from the registers' mean arrival.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_2_balanced.odb
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement
report_clock_skew -digits 3

repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_REPAIR_MARGIN) -setup_margin 0.0 \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
write_db $::env(BUILD_DIR)/4_cts.odb
