# metal ECO on the extracted parasitics of a routed database
# It runs twice. Nets that the first round routes again have no parasitics while it repairs,
# and the second round repairs them on their extraction.

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/$::env(ECO_IN).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# test_mode is held in every sign-off mode, so repair leaves its paths alone.
set_false_path -from [get_ports test_mode]

# parasitics from the database's own extraction session
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(BUILD_DIR)/$::env(ECO_IN).spef
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: worst setup %.3f ns, worst hold %.3f ns" $setup $hold]
set antennas [check_antennas]

# ECO
# Setup and hold misses left after routing are repaired on the extracted parasitics. Only
# the cells that repair adds, resizes or moves change, and only their nets are routed again.
# Antenna diodes go in after that routing, and their nets are routed once more.
if {$::env(FINAL_ECO) && ($setup < 0 || $hold < 0 || $antennas)} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(REPAIR_DONT_USE)
  repair_design
  repair_timing -setup -setup_margin 0.0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0

  # Hold repair can leave a few endpoints (RSZ-0064). Each gets a delay cell of its own,
  # where its setup slack allows.
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $::env(ECO_DELAY_SETUP)} {
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin
  }
  detailed_placement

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
  if {[check_antennas]} {
    repair_antennas $::env(ANTENNA_DIODE) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter $::env(DRT_ROUNDS) -verbose 1
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}
write_db $::env(BUILD_DIR)/$::env(ECO_OUT).odb
