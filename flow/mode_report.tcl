# setup and hold of one stage's database in one mode (STAGE = 3_place, 4_cts; MODE = func, shift or capture)

set mode $::env(MODE)
set stage $::env(STAGE)
source $::env(FLOW_DIR)/load.tcl
if {$stage != "3_place"} {
  set ::clock_tree_built 1
}
load_design $::env(BUILD_DIR)/$stage.odb [file normalize constraints/$mode.sdc]
estimate_parasitics -placement

# Recovery checks and max-delay bounds have path groups of their own, reported when they hold paths.
set report [open $::env(BUILD_DIR)/${stage}_$mode.rpt w]
foreach name [concat [lmap clock [all_clocks] {get_name $clock}] {asynchronous {path delay}}] {
  lassign [group_slack $name] wns tns failing ends
  if {$ends == 0 && [sta::find_clock $name] == "NULL"} {
    continue
  }
  set line [format "%-8s %-12s WNS %s TNS %.3f failing endpoints %d of %d" $mode $name $wns $tns $failing $ends]
  puts $line
  puts $report $line
}
if {$::clock_tree_built} {
  foreach corner {slow fast} {
    set line [format "%-8s hold %-7s worst %.3f ns" $mode $corner [sta::worst_slack -min -corner $corner]]
    puts $line
    puts $report $line
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 \
  > $::env(BUILD_DIR)/${stage}_${mode}_paths.rpt
if {$::clock_tree_built} {
  report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 \
    > $::env(BUILD_DIR)/${stage}_${mode}_hold_paths.rpt
}
