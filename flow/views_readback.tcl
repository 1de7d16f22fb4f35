# read-back of the hand-off views in VIEWS_DIR (READBACK = abstract, models, netlist with VIEW_MODE, or spares)

set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set step $::env(READBACK)
set failures 0

proc fail {message} {
  puts "readback: FAIL, $message"
  incr ::failures
}

# Runs a read and counts its errors and warnings as failures.
proc read_view {what script} {
  utl::teeStringBegin
  set crashed [catch {uplevel 1 $script} result]
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-\d+\]} $messages]
  if {$crashed} {
    fail "$what: $result"
  } elseif {$warnings > 0} {
    fail "$what: $warnings warnings"
    foreach line [lrange [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages] 0 9] {
      puts "  $line"
    }
  } else {
    puts "readback: read $what"
  }
  return $messages
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

if {$step == "abstract"} {
  # abstract
  read_lef $::env(TECH_LEF)
  read_view "abstract $name.lef" {read_lef $views/$name.lef}
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    fail "$name.lef defines no macro $name"
    exit 1
  }
  set size [format "%.3f x %.3f" [microns [$master getWidth]] [microns [$master getHeight]]]
  if {$size != [format "%.3f x %.3f" $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]} {
    fail "abstract is $size um, the die $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um"
  }

  set signal_pins {}
  foreach mterm [$master getMTerms] {
    set boxes [lmap mpin [$mterm getMPins] {$mpin getGeometry}]
    set boxes [concat {*}$boxes]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {[llength $boxes] != 6 || $layers != "TopMetal2"} {
        fail "[$mterm getName] has [llength $boxes] shapes on $layers, not 6 taps on TopMetal2"
      }
      continue
    }
    lappend signal_pins [$mterm getName]
    foreach box $boxes {
      if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < [$master getWidth] && [$box yMax] < [$master getHeight]} {
        fail "pin [$mterm getName] lies off the edge"
      }
    }
  }
  set obstructed [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructed [[$box getTechLayer] getName] $box
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set whole 0
    foreach box [expr {[dict exists $obstructed $layer] ? [dict get $obstructed $layer] : {}}] {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        set whole 1
      }
    }
    if {!$whole} {
      fail "$layer is not obstructed over the whole block"
    }
  }
  foreach layer {TopMetal1 TopMetal2} {
    if {![dict exists $obstructed $layer]} {
      fail "no $layer straps among the obstructions"
    }
  }
  puts "readback: abstract $size um, [llength $signal_pins] signal pins, obstructions on [lsort [dict keys $obstructed]]"

  # The models of one mode must differ in their tables from corner to corner.
  foreach mode $::env(VIEW_MODES) {
    set tables [dict create]
    foreach corner $::env(VIEW_CORNERS) {
      set library ${name}_${mode}_$corner
      if {![file exists $views/$library.lib]} {
        fail "$library.lib not found"
        continue
      }
      set stream [open $views/$library.lib]
      regsub -all $library [read $stream] {} text
      close $stream
      if {[dict exists $tables $text]} {
        fail "$library.lib has the same tables as [dict get $tables $text]"
      }
      dict set tables $text $library.lib
    }
  }
  set stream [open $::env(READBACK_DIR)/pins.txt w]
  puts $stream [join [lsort $signal_pins] \n]
  close $stream
} elseif {$step == "models"} {
  # timing models of one mode, a corner each
  # Models of different modes carry different arcs, and OpenSTA warns when it pairs the cells of
  # several libraries, so each mode is read in a session of its own.
  set mode $::env(VIEW_MODE)
  set stream [open $::env(READBACK_DIR)/pins.txt]
  set signal_pins [split [string trim [read $stream]] \n]
  close $stream
  define_corners {*}$::env(VIEW_CORNERS)
  foreach corner $::env(VIEW_CORNERS) {
    set library ${name}_${mode}_$corner
    read_view "timing model $library.lib" {read_liberty -corner $corner $views/$library.lib}
    set cell [get_lib_cells -quiet $library/$name]
    if {[llength $cell] != 1} {
      fail "$library.lib holds no cell $name"
      continue
    }
    # Bus pins come with their bits, and only the bits are pins of the abstract.
    set ports [lmap pin [get_lib_pins -quiet $library/$name/*] {get_property $pin name}]
    set bits [lsort [lmap port $ports {expr {[string match {*\[*\]} $port] || "$port\[0\]" ni $ports ? $port : [continue]}}]]
    if {$bits != [lsort $signal_pins]} {
      fail "$library.lib has [llength $bits] pins, the abstract [llength $signal_pins] signal pins"
    } else {
      puts "readback: $library.lib has the abstract's [llength $bits] signal pins"
    }
  }
} elseif {$step == "spares"} {
  # spare map against the final database
  read_db $::env(DESIGN_DB)
  set block [ord::get_db_block]
  set stream [open $views/spare_map.txt]
  set text [read $stream]
  close $stream
  set listed [dict create]
  set clusters 0
  foreach line [split [string trimright $text \n] \n] {
    if {[string match #* $line] || [regexp {^cluster\s+x\s+y\s+region\s+group\s+clock\s+cells$} $line]} {
      continue
    }
    if {![regexp {^(spare\d+)\s+[0-9.]+\s+[0-9.]+\s+(engine|usb|crossbar|slot\d|top)\s+\d+\s+clk_(core|link)\s+(.*)$} $line -> cluster region domain cells]} {
      fail "spare_map.txt: unread line '$line'"
      continue
    }
    incr clusters
    foreach entry $cells {
      if {![regexp {^([^=]+)=([^@]+)@([0-9.]+),([0-9.]+),(\w+)$} $entry -> name master x y orient]} {
        fail "spare_map.txt: unread cell '$entry' of $cluster"
        continue
      }
      dict set listed $name 1
      set inst [$block findInst $name]
      if {$inst == "NULL"} {
        fail "spare_map.txt lists $name, which is not in the database"
        continue
      }
      lassign [$inst getLocation] px py
      set place [format "%.3f,%.3f,%s" [microns $px] [microns $py] [$inst getOrient]]
      if {[[$inst getMaster] getName] != $master || $place != "$x,$y,$orient"} {
        fail "$name is [[$inst getMaster] getName] at $place, listed as $master at $x,$y,$orient"
      }
    }
  }
  set spares 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare\d+_} [$inst getName]]} {
      incr spares
      if {![dict exists $listed [$inst getName]]} {
        fail "spare [$inst getName] is not in spare_map.txt"
      }
    }
  }
  if {$spares == 0} {
    fail "the database holds no spare cells"
  }
  puts "readback: spare_map.txt lists $clusters clusters and [dict size $listed] cells, the database $spares spare cells"
} else {
  # netlist
  # Each mode's session reads the parasitics of another corner, so that all three get read.
  set mode $::env(VIEW_MODE)
  set corner [dict get {func slow shift typical capture fast} $mode]
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_view "netlist $name.v" {
    read_verilog $views/$name.v
    link_design $name
  }
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getType]
  }
  puts "readback: netlist instances by class: $counts"
  if {[dict exists $counts CORE_SPACER]} {
    fail "$name.v holds [dict get $counts CORE_SPACER] fill or decap cells"
  }
  if {![dict exists $counts CORE_ANTENNACELL]} {
    fail "$name.v holds no antenna diodes"
  }

  # The hand-off SDC must stand alone: only SDC commands, and object queries inside brackets.
  set sdc $views/$mode.sdc
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  set commands {create_clock create_generated_clock current_design group_path set_case_analysis set_clock_groups
    set_clock_latency set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_delay set_max_fanout set_max_transition set_min_delay set_multicycle_path
    set_output_delay set_propagated_clock set_timing_derate set_units}
  set queries {all_clocks all_inputs all_outputs current_design get_cells get_clocks get_nets get_pins get_ports list}
  foreach command [lsort -unique [regexp -all -inline -line {^[^\s#]\S*} $text]] {
    if {$command ni $commands} {
      fail "$mode.sdc calls $command"
    }
  }
  foreach query [lsort -unique [regexp -all -inline {\[[a-z_:]+} $text]] {
    if {[string range $query 1 end] ni $queries && $query != "\["} {
      fail "$mode.sdc calls [string range $query 1 end]"
    }
  }
  read_view "constraints $mode.sdc" {read_sdc $sdc}

  # parasitics
  # Outputs that drive nothing (the clock tree's dummy loads, the unused port A outputs of the
  # retransmit SRAMs) have no wire and so no parasitics. They are counted apart, and any other
  # driver without parasitics fails.
  set messages [read_view "parasitics ${name}_$corner.spef" {
    read_spef $views/${name}_$corner.spef
    report_parasitic_annotation -report_unannotated
  }]
  if {![regexp {Found (\d+) unannotated drivers} $messages -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $messages -> partial]} {
    fail "no annotation count for ${name}_$corner.spef"
  } else {
    set dangling 0
    set missing {}
    foreach driver [regexp -all -inline -line {^ \S+$} $messages] {
      set pin [get_pins -quiet [string trim $driver]]
      set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : {}}]
      if {[llength $pin] == 1 && ($net in {{} NULL}
          || ([llength [get_pins -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0))} {
        incr dangling
      } else {
        lappend missing [string trim $driver]
      }
    }
    puts "readback: ${name}_$corner.spef leaves $unannotated drivers unannotated ($dangling drive nothing)\
      and $partial partially annotated"
    if {$dangling + [llength $missing] != $unannotated} {
      fail "listed [expr {$dangling + [llength $missing]}] of $unannotated unannotated drivers"
    }
    if {[llength $missing] > 0 || $partial > 0} {
      fail "${name}_$corner.spef leaves [llength $missing] driven nets and $partial partly without parasitics,\
        such as [lrange $missing 0 4]"
    }
  }
}

if {$step in {models netlist}} {
  append step " $mode"
}
if {$failures > 0} {
  puts "readback $step: $failures failures"
  exit 1
}
puts "readback $step: pass"
