# floorplan and scan targets of a placed database (DB) and the flow settings

source $::env(FLOW_DIR)/clock_groups.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# routing layers
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {$::env($setting) ni $::env(SIGNAL_LAYERS)} {
    fail "$setting $::env($setting) is not a signal layer"
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $::env(GRID_LAYERS)} {
        fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
if {abs([um [$die dx]] - $::env(DIE_WIDTH)) > 0.005 || abs([um [$die dy]] - $::env(DIE_HEIGHT)) > 0.005} {
  fail [format "die %.2f x %.2f um is not the fixed outline %.2f x %.2f um" \
    [um [$die dx]] [um [$die dy]] $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $::env(OUTLINE_ASPECT)) > 0.005 * $::env(OUTLINE_ASPECT)} {
  fail [format "die aspect %.4f" $aspect]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$cell_area / ([um [$core dx]] * [um [$core dy]])}]
# Placement comes before the tree and repair, so the lower bound leaves room for their growth.
set target $::env(TARGET_UTILIZATION)
set lowest [expr {$target / (1 + $::env(TREE_AND_REPAIR_GROWTH)) - 0.02}]
puts [format "utilization %.1f%%, die %.2f x %.2f um" [expr {100 * $utilization}] [um [$die dx]] [um [$die dy]]]
if {$utilization > $target + 0.01 || $utilization < $lowest} {
  fail [format "utilization %.1f%% outside %.1f to %.1f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $target + 1}]]
}

# macros: two columns of six, R lowest, R0 or MX, each channel faced from both sides between one slot's P0 and P1
set columns [dict create]
set engine {}
set back_gaps {}
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] is [$inst getOrient]"
  }
  if {[regexp {^u_slot(\d)/} [$inst getName] -> slot]} {
    dict lappend columns [expr {$slot / 2}] $inst
  } else {
    lappend engine $inst
  }
}
proc pins_face {inst side} {
  expr {($side == "up") == ([$inst getOrient] == "MX")}
}
set west_edge [$core xMax]
dict for {column stack} $columns {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
  if {[llength $stack] != 6} {
    fail "column $column holds [llength $stack] macros"
    continue
  }
  set west_edge [expr {min($west_edge, [[[lindex $stack 0] getBBox] xMin])}]
  set names [lmap inst $stack {$inst getName}]
  if {![string match */u_link/* [lindex $names 0]] || ![string match */u_link/* [lindex $names 1]]} {
    fail "column $column does not start with R: [lrange $names 0 1]"
  }
  if {[pins_face [lindex $stack 0] up]} {
    fail "column $column: the lowest macro does not face the south strip"
  }
  if {[um [expr {[$core yMax] - [[[lindex $stack end] getBBox] yMax]}]] < $::env(MACRO_CHANNEL)} {
    fail "column $column: north band under $::env(MACRO_CHANNEL) um"
  }
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {[pins_face $lower up] || ![pins_face $upper up]} {
      set needed $::env(MACRO_CHANNEL)
    } else {
      set needed $::env(MACRO_BACK_GAP)
    }
    if {$gap < $needed} {
      fail [format "%s to %s: %.2f um, needs %s" [$lower getName] [$upper getName] $gap $needed]
    }
    set box [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [[$lower getBBox] xMax] [[$upper getBBox] yMin]]
    if {$needed == $::env(MACRO_BACK_GAP)} {
      lappend back_gaps $box
    } else {
      lappend channels $box
      if {![pins_face $lower up] || [pins_face $upper up]} {
        continue
      }
      regexp {^u_slot(\d)/u_buffer/u_p(\d)} [$lower getName] -> lower_slot lower_buffer
      regexp {^u_slot(\d)/u_buffer/u_p(\d)} [$upper getName] -> upper_slot upper_buffer
      if {![info exists lower_slot] || ![info exists upper_slot] || $lower_slot != $upper_slot || $lower_buffer == $upper_buffer} {
        fail "channel between [$lower getName] and [$upper getName] does not join one slot's P0 and P1"
      }
      unset -nocomplain lower_slot upper_slot
    }
  }
}
if {[dict exists $columns 1] && [[[lindex [dict get $columns 1] 0] getBBox] xMax] != [$core xMax]} {
  fail "the east column is not flush with the core edge"
}
foreach inst $engine {
  if {![string match u_bot_engine/u_e* [$inst getName]] || [[$inst getBBox] xMax] > $west_edge} {
    fail "[$inst getName] lies outside the west band"
  }
}

# keep-outs: no cell in a back-to-back gap
foreach gap $back_gaps {
  lassign $gap x0 y0 x1 y1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      fail "[$inst getName] sits in a back-to-back gap"
      break
    }
  }
}

# keep-outs: a soft blockage over the whole of every channel
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "channel at y = %.2f um is not covered by a soft keep-out" [um $y0]]
  }
}

# no signal wire on Metal4 over an SRAM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] == "Metal4" && [$box xMin] <= [$macro xMin] && [$box xMax] >= [$macro xMax] \
        && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no Metal4 routing obstruction"
  }
}

# pin sides, UHS-II slots in order along the south edge
proc edge_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set sides {usb_* west uhs* south clk_link south reg_* north scan_* north test_mode north clk_core north rst_* north}
set span [dict create 0 {inf -inf} 1 {inf -inf} 2 {inf -inf} 3 {inf -inf}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set taps [lmap bpin [$bterm getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]
    if {$taps != [lrepeat 6 TopMetal2]} {
      fail "$name has taps on $taps, not six on TopMetal2"
    }
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set edge [edge_of $bterm]
  if {$edge != $expected} {
    fail "$name on the $edge edge, not $expected"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $::env(SIGNAL_LAYERS)} {
        fail "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^uhs(\d)_} $name -> slot]} {
    set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
    dict set span $slot [list [expr {min($x, [lindex [dict get $span $slot] 0])}] [expr {max($x, [lindex [dict get $span $slot] 1])}]]
  }
}
for {set slot 1} {$slot < 4} {incr slot} {
  if {[lindex [dict get $span $slot] 0] < [lindex [dict get $span [expr {$slot - 1}]] 1]} {
    fail "uhs$slot pins are not east of uhs[expr {$slot - 1}]"
  }
}

# link logic in the south strip, under its own UHS-II pins, apart from the ties of R, which
# sit by its pins
set strip_top [$core yMax]
dict for {column stack} $columns {
  foreach inst $stack {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set under [dict create 0 0 1 0 2 0 3 0]
set link_cells [dict create 0 0 1 0 2 0 3 0]
set reach [expr {20 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^u_slot(\d)/u_link/} [$inst getName] -> slot]
      || [string match */u_r/* [$inst getName]]} {
    continue
  }
  dict incr link_cells $slot
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [dict get $span $slot] x0 x1
  if {[$box yMax] <= $strip_top && $x >= $x0 - $reach && $x <= $x1 + $reach} {
    dict incr under $slot
  }
}
for {set slot 0} {$slot < 4} {incr slot} {
  set share [expr {100.0 * [dict get $under $slot] / max(1, [dict get $link_cells $slot])}]
  puts [format "slot %d link logic under its pins: %.1f%% of %d cells" $slot $share [dict get $link_cells $slot]]
  if {$share < 95.0} {
    fail [format "slot %d: only %.1f%% of the link logic lies under its pins" $slot $share]
  }
}

# Scan chains, walked back from each scan_out through any repair buffers
proc chain_source {net} {
  for {set hops 0} {$hops < 1000} {incr hops} {
    set driver [net_driver $net]
    if {$driver == ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] == "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list none [$net getName]]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[lindex [input_pins $inst] 0] getNet]
  }
  error "chain trace does not end"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_d[fl]} [[$inst getMaster] getName]] && ![string match sg13g2_dl* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is not a scan flop"
  }
  if {[is_scan_flop $inst]} {
    incr scan_flops
  }
}
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  lassign [chain_source [$port getNet]] kind object
  if {$kind == "flop" && [is_first_stage $object]} {
    fail "chain $chain ends on synchronizer stage [$object getName]"
  }
  set sources {}
  set length 0
  while {$kind == "flop"} {
    incr length
    dict incr sources [clock_source [$object findITerm CLK]]
    lassign [chain_source [[$object findITerm SCD] getNet]] kind object
  }
  incr chained $length
  set group [expr {$chain * $::env(SCAN_GROUPS) / $::env(SCAN_CHAINS)}]
  puts [format "chain %2d: %5d flops, %s" $chain $length $sources]
  if {$kind != "port" || $object != "scan_in\[$chain\]"} {
    fail "chain $chain starts at $kind $object"
  }
  if {[dict size $sources] != 1} {
    fail "chain $chain mixes clocks: $sources"
  } elseif {[lindex [dict keys $sources] 0 0] != $group} {
    fail "chain $chain lies in group [lindex [dict keys $sources] 0 0], not $group"
  }
}
if {$chained != $scan_flops} {
  fail "chains hold $chained of $scan_flops scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
