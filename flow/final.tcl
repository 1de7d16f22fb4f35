# metal ECO on the extracted parasitics of a routed database
# It runs three times, each round on the extraction of the database before it.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(ECO_IN).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# test_mode is held in every sign-off mode, so repair leaves its paths alone.
set_false_path -from [get_ports test_mode]

# parasitics
# Estimates first, then the extraction over them. Every routed net is then judged on its
# extracted wires, and a net that repair creates or changes is estimated again. With the
# extraction alone, new nets had no wires at all (EST-0027), and the second round of run
# r010 drove 0.45 pF from a buf_1. The first round estimates from its incremental global
# route (ECO_PARASITICS = global_routing), which sees the detours round the SRAM columns. In
# the second round repair_design stopped on that route (RSZ-0074, a net of three buffers
# whose route reached two of them, run r014; cause not found), so the later rounds estimate
# from placement. The third round mends what the second left once it is routed: in run
# r014 a hold miss that repair had closed on estimates came back at -0.080 ns. On the
# global-route estimates insert_buffer crashed the placer (SIGFPE in pointOffMacro) and
# replace_cell left them inconsistent for repair_design (EST-0104, run r019), so the loaded
# drivers wait for the later rounds.
remove_fillers
global_route -start_incremental
estimate_parasitics -$::env(ECO_PARASITICS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/$::env(ECO_IN)_$corner.spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
set antennas [check_antennas]

# scan_en tree
# The tree from the scan_en pin was built and sized for the tester's window at placement.
# Its nets are kept as they are, so that repair may resize its buffers but never rebuild it.
set tree_nets {}
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
set_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
puts "scan_en tree: [llength $tree_nets] nets kept"

# Router markers that the search-and-repair rounds leave
# A rebuffered net to an SRAM data pin kept 8 shorts with the SRAM's supply and our Metal4
# obstruction through six rounds, on one access point. The wires of every net that a marker
# names are taken up and routed afresh, up to ANTENNA_ROUNDS times. A marker that is left
# after that, or one that names no net, stops the stage.
proc reroute_markers {} {
  set report $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt
  set block [ord::get_db_block]
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    if {![file exists $report]} {
      break
    }
    set names {}
    set stream [open $report]
    foreach {- name} [regexp -all -inline {net:(\S+)} [read $stream]] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    close $stream
    if {[llength $names] == 0} {
      break
    }
    puts "router markers on [llength $names] nets: $names"
    foreach name $names {
      set net [$block findNet $name]
      if {$net != "NULL" && [$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -droute_end_iter $::env(DRT_ROUNDS) -verbose 1
  }
  set stream [open $report]
  set left [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$left > 0} {
    error "ECO: $left router markers left after $::env(ANTENNA_ROUNDS) rounds of rerouting"
  }
}

# A delay cell in front of each hold endpoint of the paths given, where its setup slack
# allows. Returns the count of cells so far, which also numbers their names. The endpoints
# are named before the first insertion, because a path found earlier is not valid once the
# netlist has changed (signal 11 in Path::vertex on the second of two misses).
proc delay_hold_misses {paths count} {
  set names {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![get_property $pin is_port] && [get_property $pin slack_max] >= $::env(ECO_DELAY_SETUP)
        && $name ni $names} {
      lappend names $name
    }
  }
  foreach name $names {
    # Without a name of its own, insert_buffer crashed here (signal 11 in makeNewInstName).
    # Names start with a letter, since write_verilog does not escape a leading digit.
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [sta::find_pin $name] \
      -buffer_name eco_$::env(ECO_OUT)_delay$count -net_name eco_$::env(ECO_OUT)_delay_net$count
    incr count
  }
  return $count
}

# Drivers whose extracted load comes within CAP_MARGIN of their limit at any corner. Each
# moves to the smallest stronger twin that covers its load, and a driver without one (an SRAM
# output, a delay cell, the strongest mux) gets a buffer at its pin. repair_design buffers a
# routed net by its Steiner estimate, which misses the detour round an SRAM column: in the
# last round of run r018 it found 79 capacitance misses on extracted wires and mended two.
# So this runs first, while every net still has its extracted wires. Clock nets are the tree's.
proc relieve_loaded_drivers {} {
  set limits [dict create]
  foreach lib $::env(SLOW_LIB_FILES) {
    set stream [open $lib]
    set cell ""
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {$cell != "" && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
        set farads [expr {$limit * 1e-12}]
        if {![dict exists $limits $cell] || $farads < [dict get $limits $cell]} {
          dict set limits $cell $farads
        }
      }
    }
    close $stream
  }
  set ratio [expr {1.0 - $::env(CAP_MARGIN) / 100.0}]

  # drivers over the margin
  set loaded {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {![dict exists $limits [$master getName]]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set load 0.0
      foreach corner $::env(CORNERS) {
        set load [expr {max($load, [[get_nets -of_objects $pin] capacitance [sta::find_scene $corner] max])}]
      }
      if {$load > $ratio * [dict get $limits [$master getName]]} {
        lappend loaded [list $iterm $load]
      }
    }
  }

  # Buffers first: after replace_cell, insert_buffer stops with EST-0104 on these parasitics.
  set sized 0
  set buffered 0
  set refused {}
  set stronger {}
  foreach entry $loaded {
    lassign $entry iterm load
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set twin [stronger_twin $limits $master $load $ratio]
    if {$twin != "" && ![[$inst getMaster] isBlock]} {
      lappend stronger [list $inst $twin]
      continue
    }
    set buffer [stronger_twin $limits $::env(ECO_LOAD_BUFFER) $load $ratio]
    if {$buffer == ""} {
      set buffer $::env(ECO_LOAD_BUFFER)
    }
    # The buffer goes at the pin. At an SRAM pin it goes 2 um outside the macro's nearest
    # edge, since legalizing a cell inside the macro crashed the placer (SIGFPE in
    # pointOffMacro, run r019).
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      set outline [$inst getBBox]
      set gap 2000
      set edges [list [expr {$y - [$outline yMin]}] [expr {[$outline yMax] - $y}] \
        [expr {$x - [$outline xMin]}] [expr {[$outline xMax] - $x}]]
      switch [lsearch $edges [tcl::mathfunc::min {*}$edges]] {
        0 {set y [expr {[$outline yMin] - $gap}]}
        1 {set y [expr {[$outline yMax] + $gap}]}
        2 {set x [expr {[$outline xMin] - $gap}]}
        3 {set x [expr {[$outline xMax] + $gap}]}
      }
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [sta::find_pin [[$other getInst] getName]/[[$other getMTerm] getName]]
      }
    }
    if {[catch {insert_buffer -load_pins $loads -buffer_cell $buffer \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name eco_$::env(ECO_OUT)_load$buffered -net_name eco_$::env(ECO_OUT)_load_net$buffered} message]} {
      lappend refused "$name ($message)"
      continue
    }
    incr buffered
  }
  foreach entry $stronger {
    lassign $entry inst twin
    set master [[$inst getMaster] getName]
    replace_cell [$inst getName] $twin
    if {[[$inst getMaster] getName] == $twin} {
      incr sized
    } else {
      lappend refused "[$inst getName] (kept as $master)"
    }
  }
  puts "ECO: [llength $loaded] drivers within the capacitance margin, $sized sized up, $buffered buffered"
  foreach line $refused {
    puts "ECO: not relieved: $line"
  }
}

# the smallest cell of MASTER's family with a higher limit that covers LOAD at RATIO, or ""
proc stronger_twin {limits master load ratio} {
  set base [regsub {_\d+$} $master ""]
  set floor [dict get $limits $master]
  set best ""
  dict for {twin limit} $limits {
    if {[regsub {_\d+$} $twin ""] == $base && $twin ni $::env(REPAIR_DONT_USE) && $load <= $ratio * $limit
        && ($limit > $floor || $twin == $master) && ($best == "" || $limit < [dict get $limits $best])} {
      set best $twin
    }
  }
  if {$best == $master} {
    return ""
  }
  return $best
}

# ECO
# Only the cells that repair adds, resizes or moves change, and only their nets are routed
# again. Antenna diodes go in after that routing, and their nets are routed once more.
if {$::env(FINAL_ECO) && ($setup < 0 || $hold < 0 || $antennas || [sta::max_slew_violation_count] > 0 \
      || [sta::max_capacitance_violation_count] > 0)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set_dont_use $::env(REPAIR_DONT_USE)

  # A few hold misses on routed wires get a delay cell at the endpoint before repair. In run
  # r015 repair closed slot 2's B_DIN[25] on its estimates in two rounds, and each time the
  # extraction put it back at -0.12 ns: the SRAM's hold time grows as the slew at its pin
  # falls, and a repair buffer beside the pin gave it a sharp edge.
  set delayed 0
  set misses [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $misses] <= $::env(ECO_DELAY_LIMIT)} {
    set delayed [delay_hold_misses $misses $delayed]
  }
  puts "ECO: $delayed delay cells on routed hold misses"

  # From the second round on, repair buffers nothing with a buf_1. In run r019 a buf_1 that
  # repair built on placement estimates drove 425 fF round slot 3's R, and its 2.7 ns edge
  # put 9 pins over slew; with buf_1 kept out (run r021) the same round left none.
  if {$::env(ECO_PARASITICS) == "placement"} {
    relieve_loaded_drivers
    set_dont_use $::env(ECO_DONT_USE)
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

  # Hold repair can leave a few endpoints (RSZ-0064), which get delay cells too.
  set before_repair $delayed
  set delayed [delay_hold_misses [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
    -endpoint_path_count 1] $delayed]
  set delayed [expr {$delayed - $before_repair}]
  puts "ECO: $delayed delay cells on hold misses left by repair"
  detailed_placement

  # Antenna repair must still reach the tree's nets.
  unset_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] == $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO: [dict size $touched] nets routed again"

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter $::env(DRT_ROUNDS) -verbose 1

  reroute_markers

  # On detailed routes repair_antennas makes one pass, and the route after it can leave
  # new misses (3 nets in run r014), so it repeats until none is left.
  set rounds 0
  while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter $::env(DRT_ROUNDS) -verbose 1
    reroute_markers
    incr rounds
  }
  set left [check_antennas]
  if {$left > 0} {
    error "ECO: $left antenna nets left after $rounds rounds of antenna repair"
  }
} else {
  # Nothing to repair, so the routing and its markers are those of the database read.
  file copy -force $::env(BUILD_DIR)/$::env(ECO_IN)_drc.rpt $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(BUILD_DIR)/$::env(ECO_OUT).odb
