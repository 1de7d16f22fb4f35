# metal ECO on the extracted parasitics of a routed database
# It runs three times, each round on the extraction of the database before it.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
read_db $::env(BUILD_DIR)/$::env(ECO_IN).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# macro edges
# Over an SRAM the grid's Metal5 straps drop vias onto its Metal4 supply pins, which reach
# the pin edge, so a gcell along a macro's edge has fewer free Metal4 and Metal5 tracks than
# the global router counts. A new net given such a gcell on those layers could only be
# finished through the supply pins. The rounds' global route therefore keeps new routes on
# Metal4 and Metal5 out of every macro and the ring of gcells round it.
set grid [$block getGCellGrid]
set gcell [ord::dbu_to_microns [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set region [list [expr {[ord::dbu_to_microns [$box xMin]] - $gcell}] [expr {[ord::dbu_to_microns [$box yMin]] - $gcell}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $gcell}] [expr {[ord::dbu_to_microns [$box yMax]] + $gcell}]]
    foreach layer {Metal4 Metal5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr macros
  }
}
puts "ECO: new routes on Metal4 and Metal5 kept $gcell um clear of $macros macros"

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

# The constraints are read once the extraction is in. Their port delays are referred to the
# clock pin nearest the mean arrival, which the sign-off picks on extracted timing. Picked on
# the bare database, as in run r034, it sat 0.06 ns after the sign-off's at the fast corner,
# and a port hold path that the rounds left at +0.05 ns missed by 0.009 ns at the sign-off.
read_constraints $::env(FLOW_DIR)/flow.sdc

# test_mode is held in every sign-off mode, so repair leaves its paths alone.
set_false_path -from [get_ports test_mode]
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

source $::env(FLOW_DIR)/eco_procs.tcl

# ECO
# Only the cells that repair adds, resizes or moves change, and the nets routed again are theirs
# and every net whose pins changed. Antenna diodes go in after that routing, and their nets are
# routed once more.
set clock_drivers [clock_slew_drivers]
if {$::env(FINAL_ECO) && ($setup < 0 || $hold < 0 || $antennas || [sta::max_slew_violation_count] > 0 \
      || [sta::max_capacitance_violation_count] > 0 || [llength $clock_drivers] > 0)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set pins_before [net_pins]
  set_dont_use $::env(REPAIR_DONT_USE)

  # frozen mode of a functional ECO, whose procedures no release stage reads
  set frozen [dict create]
  if {[info exists ::env(ECO_FROZEN)]} {
    source $::env(FLOW_DIR)/functional_eco.tcl
    set frozen [read_frozen $::env(ECO_FROZEN)]
  }

  # A few hold misses on routed wires get a delay cell at the endpoint before repair. In run
  # r015 repair closed slot 2's B_DIN[25] on its estimates in two rounds, and each time the
  # extraction put it back at -0.12 ns: the SRAM's hold time grows as the slew at its pin
  # falls, and a repair buffer beside the pin gave it a sharp edge.
  # In the first round the cells would go in on global-route estimates, where insert_buffer
  # crashed the placer (SIGFPE in pointOffMacro, runs r019 and r026), so they wait for the
  # rounds on placement estimates.
  set delayed 0
  set misses [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1]
  if {$::env(ECO_PARASITICS) == "placement" && [llength $misses] <= $::env(ECO_DELAY_LIMIT)} {
    set delayed [delay_hold_misses $misses $delayed]
  }
  puts "ECO: $delayed delay cells on routed hold misses"

  # From the second round on, repair buffers nothing with a buf_1. In run r019 a buf_1 that
  # repair built on placement estimates drove 425 fF round slot 3's R, and its 2.7 ns edge
  # put 9 pins over slew; with buf_1 kept out (run r021) the same round left none.
  if {$::env(ECO_PARASITICS) == "placement"} {
    relieve_loaded_drivers $frozen
    set_dont_use $::env(ECO_DONT_USE)
  }

  # Repair removes no buffers in any round. Removing one merges the global routes of two nets,
  # and where repair_design or the relief above has just buffered or resized a driver, the
  # merged route no longer matches its pins: repair_timing stopped on GRT-0703 in the second
  # round of run r033 and on GRT-0228 (an edge usage of 65535) in the first round of run r034.
  set timing_options {-skip_buffer_removal}

  # Clock drivers go up one size where a clock pin's slew is over the limit. In run r031 a
  # buf_8 drove 0.28 pF of wire to an SRAM clock buffer 750 um away, and a flop beside it
  # reached 152 ps at the typical corner. On global-route estimates replace_cell upset
  # repair_design (EST-0104, run r019), so this waits for the later rounds as well.
  if {$::env(ECO_PARASITICS) == "placement"} {
    size_clock_drivers $clock_drivers $frozen
    size_sram_feeders $frozen
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$timing_options
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$timing_options

  # Hold repair can leave a few endpoints (RSZ-0064), which get delay cells too, from the
  # second round on.
  set before_repair $delayed
  if {$::env(ECO_PARASITICS) == "placement"} {
    set delayed [delay_hold_misses [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 \
      -endpoint_path_count 1] $delayed]
  }
  set delayed [expr {$delayed - $before_repair}]
  puts "ECO: $delayed delay cells on hold misses left by repair"

  if {[dict size $frozen] > 0} {
    size_back_frozen $frozen
    place_around_frozen $frozen
  } else {
    detailed_placement
  }

  # Antenna repair must still reach the tree's nets, and the unbuffered drivers' nets.
  unset_dont_touch [get_nets [lmap net $tree_nets {$net getName}]]
  if {[info exists unbuffered_pins]} {
    foreach name $unbuffered_pins {
      unset_dont_touch [get_nets -of_objects [sta::find_pin $name]]
    }
  }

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

  # Pin swaps, cloned gates and removed buffers change the pins of a net whose cells all keep
  # their master and place. Its old wire would still end on the pins that it lost.
  set by_cells [dict size $touched]
  dict for {name pins} [net_pins] {
    if {![dict exists $touched $name] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins)} {
      dict set touched $name [$block findNet $name]
    }
  }
  puts "ECO: [dict size $touched] nets routed again, [expr {[dict size $touched] - $by_cells}] of them for changed pins alone"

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
  # new misses (3 nets in run r014), so it repeats until none is left. From the fourth round
  # on, a net that is still over gets diodes along its route instead: in run r037 one net kept
  # its miss through six diodes beside the gate.
  set rounds 0
  set spread 0
  while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
    if {$rounds < 3} {
      repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    } else {
      set spread [spread_antenna_diodes $spread]
    }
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
