# session setup shared by the stages

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# the flow SDC, or one mode's own
proc load_design {file {sdc ""}} {
  if {$sdc == ""} {
    set sdc $::env(FLOW_DIR)/flow.sdc
  }
  if {[file extension $file] == ".odb"} {
    read_db $file
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $file
    link_design $::env(DESIGN_NAME)
  }

  read_constraints $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# A constraint that matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]* not found} $messages unmatched]} {
    error "constraints: $unmatched"
  }
}

# setup slack of one path group at the slow corner: {wns tns failing endpoints}
proc group_slack {group} {
  set ends [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set wns "none"
  set tns 0.0
  set failing 0
  if {[llength $ends] > 0} {
    set wns [format %.3f [get_property [lindex $ends 0] slack]]
  }
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  return [list $wns $tns $failing [llength $ends]]
}
