# procedures of the metal ECO rounds, shared by a release's own rounds and a functional ECO

# Router markers that the search-and-repair rounds leave
# A rebuffered net to an SRAM data pin kept 8 shorts with the SRAM's supply and our Metal4
# obstruction through six rounds, on one access point. The wires of every net that a marker
# names are taken up and routed afresh, up to ANTENNA_ROUNDS times or until a reroute leaves
# the same markers. A marker that is left after that, or one that names no net, stops the
# stage.
# A buffer by an SRAM edge can get a global route along the gcell row over the macro's edge,
# and the router then dips into the macro on Metal4, on the same guides each time (run r042,
# with the relief's buffer and with repair's). A marked net that the round made names the
# driver that it came from in the round's list of drivers left unbuffered, and the Makefile
# runs the round again from its input. Taking a buffer out in this session instead crashed
# the next detailed route.
proc reroute_markers {} {
  set report $::env(BUILD_DIR)/$::env(ECO_OUT)_drc.rpt
  set block [ord::get_db_block]
  set previous ""
  for {set round 0} {$round < $::env(ANTENNA_ROUNDS)} {incr round} {
    if {![file exists $report]} {
      break
    }
    set stream [open $report]
    set text [read $stream]
    close $stream

    set names {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    if {[llength $names] == 0} {
      break
    }

    # The same markers twice means the same guides and the same route again.
    if {$text eq $previous} {
      puts "router markers unchanged by rerouting"
      break
    }
    set previous $text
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
  set text [read $stream]
  close $stream
  set left [regexp -all -line {^\s*violation type:} $text]
  if {$left == 0} {
    return
  }

  # Each marked net that this round made is traced back through the round's new cells to the
  # driver pin that it came from.
  set drivers {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    set driver ""
    set new 0
    while {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver == "" || ![info exists ::before] || [dict exists $::before [[$driver getInst] getName]]} {
        break
      }
      set new 1
      set net "NULL"
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$new && $driver != ""} {
      set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
      if {$pin ni $drivers} {
        lappend drivers $pin
      }
    }
  }
  if {[llength $drivers] > 0} {
    set stream [open $::env(BUILD_DIR)/$::env(ECO_OUT)_unbuffered.txt a]
    puts $stream [join $drivers \n]
    close $stream
    puts "ECO: left unbuffered in the next attempt: $drivers"
  }
  error "ECO: $left router markers left after $round rounds of rerouting"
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
# output, a delay cell, the strongest mux) or named in FIXED gets a buffer at its pin.
# repair_design buffers a routed net by its Steiner estimate, which misses the detour round an
# SRAM column: in the last round of run r018 it found 79 capacitance misses on extracted wires
# and mended two. So this runs first, while every net still has its extracted wires. Clock nets
# are the tree's.
proc relieve_loaded_drivers {fixed} {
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

  # Drivers whose new nets kept router markers in an earlier run of this round or in an
  # earlier round. Their nets get no buffer from the relief or, by dont_touch, from repair.
  # The driver itself can still be resized, and its net is then routed again.
  set unbuffered {}
  foreach round $::env(ECO_UNBUFFERED) {
    set list $::env(BUILD_DIR)/${round}_unbuffered.txt
    if {[file exists $list]} {
      set stream [open $list]
      lappend unbuffered {*}[split [string trim [read $stream]] \n]
      close $stream
    }
  }
  set ::unbuffered_pins {}
  foreach name $unbuffered {
    set_dont_touch [get_nets -of_objects [sta::find_pin $name]]
    lappend ::unbuffered_pins $name
    puts "ECO: left unbuffered: $name"
  }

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
    if {$twin != "" && ![[$inst getMaster] isBlock] && ![dict exists $fixed [$inst getName]]} {
      lappend stronger [list $inst $twin]
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {$name in $unbuffered} {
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

# drivers of the nets of register and latch clock pins over CLOCK_PIN_SLEW, each with its worst
# slew (SRAM clock pins aside)
proc clock_slew_drivers {} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew == "" || $slew <= $::env(CLOCK_PIN_SLEW)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
          dict set worst $driver $slew
        }
      }
    }
  }
  set drivers {}
  dict for {driver slew} $worst {
    lappend drivers [list $driver $slew]
  }
  return $drivers
}

# SRAM input pins over SRAM_PIN_SLEW
# A buffer that drives such a pin goes up one size. Any other driver, such as the nor2_2 of an
# SRAM enable, needs a sharp edge at its input, so a slow buffer or inverter ahead of it goes to
# size 4 at least. repair_design judges each net alone and leaves both cases.
proc size_sram_feeders {fixed} {
  set feeders [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {$slew == "" || $slew <= $::env(SRAM_PIN_SLEW)} {
        continue
      }
      set output [[$iterm getNet] getFirstOutput]
      if {$output == "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {[regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} {
        dict set feeders $driver 2
        continue
      }
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] == "NULL" || [[$input getNet] getFirstOutput] == "NULL"} {
          continue
        }
        set input_slew [get_property [sta::find_pin [$driver getName]/[[$input getMTerm] getName]] slew_max]
        if {$input_slew > $::env(SRAM_PIN_SLEW)} {
          dict set feeders [[[$input getNet] getFirstOutput] getInst] 4
        }
      }
    }
  }
  set sized 0
  dict for {inst smallest} $feeders {
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] || $size >= 16
        || [dict exists $fixed [$inst getName]]} {
      puts "ECO: SRAM pin feeder [$inst getName] ($master) left as it is"
      continue
    }
    set next ${family}_[expr {max($smallest, $size * 2)}]
    replace_cell [$inst getName] $next
    puts "ECO: SRAM pin feeder [$inst getName] from $master to $next"
    incr sized
  }
  puts "ECO: $sized SRAM pin feeders sized up"
}

# one buffer size up for each driver, except fixed cells and the largest buffer
proc size_clock_drivers {drivers fixed} {
  set sized 0
  foreach entry $drivers {
    lassign $entry inst worst
    set master [[$inst getMaster] getName]
    set next ""
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> size] && $size < 16} {
      set next sg13g2_buf_[expr {$size * 2}]
    }
    if {$next == "" || [dict exists $fixed [$inst getName]]} {
      puts [format "ECO: clock driver %s (%s) left as it is, %.3f ns at a load pin" [$inst getName] $master $worst]
      continue
    }
    replace_cell [$inst getName] $next
    puts [format "ECO: clock driver %s from %s to %s, %.3f ns at a load pin" [$inst getName] $master $next $worst]
    incr sized
  }
  puts "ECO: $sized clock drivers sized up for clock-pin slew"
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

# instance/terminal and port names of every signal and clock net, sorted, by net name
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Diodes spread along a net that repair_antennas leaves over its ratio
# repair_antennas puts its diode beside the gate, and when the long wire that breaks the ratio
# joins the gate's wire only through an upper layer, no number of diodes there helps. Diodes
# at fixed distances from the gate towards each other pin of the net give the router a diode
# near every part of the route, and the net is routed again from a new global route.
proc spread_antenna_diodes {count} {
  set report $::env(BUILD_DIR)/$::env(ECO_OUT)_antenna_left.rpt
  check_antennas -report_file $report
  set misses {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {[string match "*VIOLATED*" $line] && [list $net_name $pin_name] ni $misses} {
      lappend misses [list $net_name $pin_name]
    }
  }
  close $stream

  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] == "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  global_route -start_incremental
  foreach miss $misses {
    lassign $miss net_name pin_name
    set net [$block findNet $net_name]
    set gate [$block findITerm $pin_name]
    if {$net == "NULL" || $gate == "NULL"} {
      error "ECO: antenna net $net_name or pin $pin_name not found"
    }
    set box [$gate getBBox]
    set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set targets {}
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getType] == "CORE_ANTENNACELL" || $other == $gate} {
        continue
      }
      set box [$other getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed 0
    foreach target $targets {
      lassign $target x y
      set length [expr {hypot($x - $gate_x, $y - $gate_y)}]
      foreach step $::env(ANTENNA_SPREAD) {
        set distance [expr {$step * 1000.0}]
        if {$distance >= $length} {
          break
        }
        set inst [odb::dbInst_create $block $master eco_$::env(ECO_OUT)_diode$count]
        $inst setLocation [expr {round($gate_x + ($x - $gate_x) * $distance / $length)}] \
          [expr {round($gate_y + ($y - $gate_y) * $distance / $length)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm $diode_pin] connect $net
        incr count
        incr placed
      }
    }
    puts "ECO: $placed diodes spread along $net_name for $pin_name"
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  return $count
}
