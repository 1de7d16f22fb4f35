# extracted timing of a routed database, in a session of its own
# extract_parasitics rewrites the wires that it reads, which drops the router's patches and
# leaves diagonal pin connections that detailed routing then refuses (DRT-1010). Nothing is
# written back to the database here.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(DESIGN_DB)

# test_mode is held in every sign-off mode.
set_false_path -from [get_ports test_mode]

# one set of extraction rules serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF)
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# figures that the ECO rounds are held to
set figures [open [file rootname $::env(SPEF)].figures w]
puts $figures [format "setup_wns %.3f" [sta::worst_slack -max]]
puts $figures [format "setup_tns %.3f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns %.3f" [sta::worst_slack -min]]
puts $figures "hold_endpoints [sta::endpoint_violation_count min]"
puts $figures "slew_pins [sta::max_slew_violation_count]"
puts $figures "capacitance_pins [sta::max_capacitance_violation_count]"
puts $figures "fanout_pins [sta::max_fanout_violation_count]"
close $figures
check_antennas -report_file [file rootname $::env(SPEF)]_antenna.rpt

if {[info exists ::env(IMAGE)]} {
  save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} $::env(IMAGE)
}
