# release 1.1: the logic difference (flow/eco_diff.py) on a copy of release 1.0's final database
# New cells go into free sites beside the pins they join, no cell of release 1.0 moves, and only
# the nets that change are routed again.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/eco_procs.tcl
source $::env(FLOW_DIR)/functional_eco.tcl
package require json
set ::clock_tree_built 1
load_design $::env(START_DB)
check_start $::env(START_RELEASE) $::env(START_GDS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set released [llength [$block getInsts]]

remove_fillers
global_route -start_incremental

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream

# An instance by the netlist's name; OpenROAD escapes the brackets of hierarchical names.
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {name pin} {
  set inst [find_inst $name]
  if {$inst == "NULL"} {
    return "NULL"
  }
  return [$inst findITerm $pin]
}

# net of a patch reference: a new net, an input port, or the first old driver still in the database
set new_nets [dict create]
proc patch_net {reference} {
  global new_nets block
  set kind [lindex [dict keys $reference] 0]
  set value [dict get $reference $kind]
  switch $kind {
    new {
      if {![dict exists $new_nets $value]} {
        dict set new_nets $value [odb::dbNet_create $block eco_host_$value]
      }
      return [dict get $new_nets $value]
    }
    port {
      set port [$block findBTerm $value]
      if {$port == "NULL"} {
        error "ECO: no port $value"
      }
      return [$port getNet]
    }
    old {
      foreach driver $value {
        lassign $driver name pin
        set iterm [find_iterm $name $pin]
        if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
          return [$iterm getNet]
        }
      }
      error "ECO: no driver of $value in the database"
    }
  }
}

# new cells
set added {}
set is_added [dict create]
set index 0
foreach cell [dict get $patch cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master eco_host_cell$index]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  lappend added $inst
  dict set is_added [$inst getName] 1
  incr index
}

# changed register inputs
# The new net can be one that the database already has (a register output, an input port or a
# reused net), whose wire does not reach the pin yet, so it is routed again like a new one.
set released_nets {}
set touched [dict create]
foreach sink [dict get $patch sinks] {
  set iterm [find_iterm [dict get $sink inst] [dict get $sink pin]]
  if {$iterm == "NULL"} {
    error "ECO: no pin [dict get $sink inst]/[dict get $sink pin] in the database"
  }
  lappend released_nets [[$iterm getNet] getName]
  $iterm disconnect
  set net [patch_net [dict get $sink net]]
  $iterm connect $net
  dict set touched [$net getName] 1
}
puts "ECO: [llength $added] cells added, [llength [dict get $patch sinks]] register inputs moved to new logic"

# dead logic
# A net that no longer has a load loses its driver, unless that holds state, and the driver's
# inputs are looked at in turn. Antenna diodes on such a net go with it. Where the driver stays,
# the net keeps no wire, because its wire still runs to the pin that moved.
set removed {}
set unloaded 0
set queue $released_nets
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net == "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver ""
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$master getName] == $::env(ANTENNA_DIODE)} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  foreach diode $diodes {
    lappend removed "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  dict unset touched [$net getName]
  if {$driver == "" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
      || [$driver findITerm CLK] != "NULL" || [$driver findITerm GATE] != "NULL"} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unloaded
    }
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend queue [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells removed, $unloaded nets left without a load lose their wires"

# antennas that the kit's deck counts stricter than the router
# The stricter copy of the antenna deck, which counts no diode that only a higher metal joins,
# found the gates of a scan flop's D pin at a ratio of 200.4 on a long Metal2 wire of release
# 1.0. Each such pin gets a diode of its own in the next free site, and its net is routed
# again.
set diodes {}
foreach name $::env(ECO_ANTENNA_PINS) {
  set iterm [find_iterm [file dirname $name] [file tail $name]]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "ECO: no pin $name for an antenna diode"
  }
  set net [$iterm getNet]
  puts "antenna ratios of [$net getName] before the ECO:"
  check_antennas -net [$net getName] -verbose
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ANTENNA_DIODE)] \
    eco_host_antenna[llength $diodes]]
  [$diode findITerm A] connect $net
  lappend added $diode
  dict set is_added [$diode getName] 1
  lappend diodes [list $diode [$iterm getInst] [$net getName]]
  dict set touched [$net getName] 1
}

# placement: each new cell at the mean of the cells it joins, over a few passes so that cells
# joined only to new cells follow them, then legalized with every other cell locked
set centres [dict create]
for {set pass 0} {$pass < 6} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer == $inst} {
          continue
        }
        if {[dict exists $centres [$peer getName]]} {
          lassign [dict get $centres [$peer getName]] px py
        } elseif {![dict exists $is_added [$peer getName]]} {
          lassign [$peer getLocation] px py
        } else {
          continue
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count > 0} {
      dict set centres [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]]} {
    lappend locked [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
foreach entry $diodes {
  lassign $entry diode gate
  dict set centres [$diode getName] [$gate getLocation]
}
foreach inst $added {
  if {![dict exists $centres [$inst getName]]} {
    error "ECO: [$inst getName] joins no placed cell"
  }
  $inst setLocation {*}[dict get $centres [$inst getName]]
  $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
foreach entry $locked {
  lassign $entry inst status location
  $inst setPlacementStatus $status
  if {[$inst getLocation] != $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: legalization moved $moved cells of release 1.0"
}

# routing of the nets that changed
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] in {SIGNAL}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net != "NULL" && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt -droute_end_iter $::env(DRT_ROUNDS) -verbose 1
reroute_markers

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
foreach entry $diodes {
  set name [lindex $entry 2]
  puts "antenna ratios of $name after the ECO:"
  check_antennas -net $name -verbose
}
filler_placement $::env(FILL_CELLS)
global_connect

# the change, and the cells that later rounds keep in size and place
set report [open $::env(BUILD_DIR)/$::env(ECO_OUT)_cells.txt w]
puts $report "added [llength $added]"
foreach inst $added {
  puts $report "+ [$inst getName] [[$inst getMaster] getName]"
}
puts $report "removed [llength $removed]"
foreach entry $removed {
  puts $report "- $entry"
}
puts $report "nets routed again [dict size $touched]"
close $report

set stream [open $::env(BUILD_DIR)/frozen_cells.txt w]
foreach entry $locked {
  set inst [lindex $entry 0]
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]} {
    puts $stream [$inst getName]
  }
}
close $stream
write_db $::env(BUILD_DIR)/$::env(ECO_OUT).odb
