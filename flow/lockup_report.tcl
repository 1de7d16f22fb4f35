# hold slack of the lockup-latch hops in capture mode, with the scan clocks at their minimum high time

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
if {[info exists ::env(CAPTURE_SDC)]} {
  set sdc $::env(CAPTURE_SDC)
} else {
  set sdc constraints/capture.sdc
}
load_design $::env(DESIGN_DB) [file normalize $sdc]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

set latches [get_cells -hierarchical -filter "ref_name == sg13g2_dllrq_1" *]
if {[llength $latches] == 0} {
  error "no lockup latches in $::env(DESIGN_DB)"
}
puts "lockup latches: [llength $latches]"

# worst hop per pair of groups and corner
set failing {}
set pairs {}
foreach corner {slow fast} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay min -from $latches -corner $corner \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set pair "[get_name [get_property $path startpoint_clock]] to [get_name [get_property $path endpoint_clock]]"
    set slack [get_property $path slack]
    if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
      dict set worst $pair [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[dict size $worst] == 0} {
    error "no timed path from a lockup latch at the $corner corner"
  }
  foreach pair [lsort [dict keys $worst]] {
    lappend pairs $pair
    lassign [dict get $worst $pair] slack from to
    puts [format "%-5s %-24s hold %7.3f ns  %s -> %s" $corner $pair $slack $from $to]
    if {$slack < 0} {
      lappend failing $pair [format "%s hold %.3f ns" $corner $slack]
    }
  }
}

# A latch that opens before the capturing clock rises is timed for hold against that clock's edge
# a period earlier, so the report would show most of a period of slack on a hop that races.
foreach pair [lsort -unique $pairs] {
  lassign $pair launch - capture
  set opens [lindex [[get_clocks $launch] waveform] 1]
  set rises [lindex [[get_clocks $capture] waveform] 0]
  if {$opens < $rises} {
    lappend failing $pair [format "latches open at %.2f ns, before %s rises at %.2f ns" \
      [expr {$opens * 1e9}] $capture [expr {$rises * 1e9}]]
  }
}

foreach {pair message} $failing {
  puts "FAIL $pair: $message"
}
if {[llength $failing] > 0} {
  error "failing lockup hops: [join [lsort -unique [dict keys $failing]] {, }]"
}
