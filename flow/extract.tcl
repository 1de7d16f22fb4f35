# extracted timing of a routed database, in a session of its own
# extract_parasitics rewrites the wires that it reads, which drops the router's patches and
# leaves diagonal pin connections that detailed routing then refuses (DRT-1010). Nothing is
# written back to the database here.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's rules are nominal. The sign-off takes the slow corner at maximum and the fast
# corner at minimum RC, with the capacitance unit of its SPEF at 1.12 and 0.88 pF, and
# the flow judges each corner the same way: the nominal extraction, and a copy per corner
# with that unit (SPEF_CAP_SCALE). On the nominal wires alone the ECO of run r014 saw
# +0.061 ns where the sign-off read -0.435 ns (engine state to E0 write data).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
foreach {corner scale} $::env(SPEF_CAP_SCALE) {
  set nominal [open $::env(SPEF)]
  set scaled [open [file rootname $::env(SPEF)]_$corner.spef w]
  set units 0
  while {[gets $nominal line] >= 0} {
    if {$line == "*C_UNIT 1 PF"} {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $scaled $line
  }
  close $nominal
  close $scaled
  if {$units != 1} {
    error "$::env(SPEF): expected one *C_UNIT 1 PF line, found $units"
  }
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

# The constraints come after the extraction, as in the ECO rounds, so that the port delays
# are referred to the clock pin that the sign-off picks. Read on the bare database, they put
# run r036's second round at -0.116 ns of setup, which this order reads as +0.023 ns.
read_constraints $::env(FLOW_DIR)/flow.sdc

# test_mode is held in every sign-off mode.
set_false_path -from [get_ports test_mode]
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
puts $figures "antenna_nets [check_antennas -report_file [file rootname $::env(SPEF)]_antenna.rpt]"

# markers that the router left in the database's last detailed route
set stream [open $::env(DRC_REPORT)]
puts $figures "router_markers [regexp -all -line {^\s*violation type:} [read $stream]]"
close $stream
close $figures

if {[info exists ::env(IMAGE)]} {
  save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopMetal2 false} $::env(IMAGE)
}
