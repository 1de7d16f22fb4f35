# figures of an ECO round, before and after, from the extraction of each database
# usage: tclsh flow/eco_compare.tcl BEFORE.figures AFTER.figures
# A round fails when it makes setup WNS or TNS, hold WNS, the hold endpoint count, the slew or
# capacitance pin count, the antenna net count or the router marker count worse. A WNS that stays met counts as no worse. The fanout count
# is shown only, because the static timer counts antenna diodes, which the fanout limit leaves out.

proc read_figures {path} {
  set figures [dict create]
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "$path: unreadable line '$line'"
    }
    dict set figures {*}$line
  }
  close $file
  foreach name {setup_wns setup_tns hold_wns hold_endpoints slew_pins capacitance_pins fanout_pins antenna_nets
    router_markers} {
    if {![dict exists $figures $name]} {
      error "$path: no $name"
    }
  }
  return $figures
}

lassign $argv before_path after_path
set before [read_figures $before_path]
set after [read_figures $after_path]

set worse {}
foreach name {setup_wns setup_tns hold_wns hold_endpoints slew_pins capacitance_pins fanout_pins antenna_nets
    router_markers} {
  set old [dict get $before $name]
  set new [dict get $after $name]
  switch $name {
    setup_wns - hold_wns {
      set bad [expr {$new < 0 && $new < $old - 0.001}]
    }
    setup_tns {
      set bad [expr {$new < $old - 0.001}]
    }
    fanout_pins {
      set bad 0
    }
    default {
      set bad [expr {$new > $old}]
    }
  }
  puts [format "%-17s %10s %10s%s" $name $old $new [expr {$bad ? "  worse" : ""}]]
  if {$bad} {
    lappend worse $name
  }
}
if {[llength $worse] > 0} {
  puts "ECO round [file rootname [file tail $after_path]]: worse in [join $worse {, }]"
  exit 1
}
puts "ECO round [file rootname [file tail $after_path]]: no figure worse"
