# floorplan: outline, macros, pins, scan replace and grid

source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/1_synth.v
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline counts scan flops, so they are swapped in first.
source $::env(FLOW_DIR)/scan_replace.tcl

# outline
# The outline is fixed from RTL freeze. The cell and macro areas are printed for the
# utilization they give, and they no longer size the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x $::env(DIE_MARGIN_X)
set margin_y $::env(DIE_MARGIN_Y)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' own grid (0.48 um across, 0.42 um up), not the platform's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ties and synthesis buffers
set tie_lo [get_lib_pins */sg13g2_tielo/L_LO]
set tie_hi [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_lo 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [lindex $tie_hi 0]
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Macro table. The pins of every SRAM lie on its bottom edge, so R0 points
# them down and MX up. Each column holds two slots (a below b), read from the
# top of the core down:
#
#   level  macro     orient  pins face
#   6      P1 of b   R0      channel 3, shared with level 5
#   5      P0 of b   MX      channel 3
#   4      P1 of a   R0      channel 2, shared with level 3
#   3      P0 of a   MX      channel 2
#   2      R  of b   MX      channel 1, under the back of level 3
#   1      R  of a   R0      south strip (lane logic)
#
# P0 and P1 of one slot share their port-B address, write data and enables, so
# they face one channel. Both R macros sit lowest, next to the lane logic that
# alone uses them. A macro whose pins face a neighbour, or that a neighbour's
# pins face, keeps a channel of 80 um to it; two backs stand 20 um apart. The
# stack is then 80 + 4 x 219.77 + 2 x 136.97 + 3 x 80 + 2 x 20 = 1513 um tall,
# with the north band, and the south strip takes the rest of the core height.
# The west column holds slots 0 and 1 behind a west band as wide as E0/E1 plus
# a channel on each side
# (416.64 + 2 x 80 um). The east column holds slots 2 and 3, flush with the east
# core edge. R (702.83 um) sets the column width, and P0/P1 (685.49 um) align to
# its east side.
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc place_macro {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set channel $::env(MACRO_CHANNEL)
set back_gap $::env(MACRO_BACK_GAP)
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

set e0 [find_macro u_bot_engine/u_e0/*]
set e1 [find_macro u_bot_engine/u_e1/*]
set e_width [expr {double([[$e0 getMaster] getWidth]) / $dbu}]
set e_height [expr {double([[$e0 getMaster] getHeight]) / $dbu}]
set column_width [expr {double([[[find_macro u_slot0/u_link/*] getMaster] getWidth]) / $dbu}]
set west_column [expr {$core_left + ceil(($e_width + 2 * $channel) / $site_width) * $site_width}]
set east_column [expr {$core_right - $column_width}]

set columns [list \
  $west_column [list u_slot1/u_buffer/u_p1 u_slot1/u_buffer/u_p0 u_slot0/u_buffer/u_p1 \
    u_slot0/u_buffer/u_p0 u_slot1/u_link u_slot0/u_link] \
  $east_column [list u_slot3/u_buffer/u_p1 u_slot3/u_buffer/u_p0 u_slot2/u_buffer/u_p1 \
    u_slot2/u_buffer/u_p0 u_slot3/u_link u_slot2/u_link]]
set orients {R0 MX R0 MX MX R0}
set channels {}
set back_gaps {}

foreach {column_x stack} $columns {
  set top [expr {$core_top - $channel}]
  set above {}
  foreach path $stack orient $orients below [concat [lrange $orients 1 end] R0] level {6 5 4 3 2 1} {
    set inst [find_macro $path/*]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {$column_x + $column_width - $width}]
    set y [expr {$core_bottom + floor(($top - $height - $core_bottom) / $row_height) * $row_height}]
    place_macro $inst $x $y $orient
    # the gap under this macro
    set facing [expr {$orient == "R0" || $below == "MX"}]
    set next_top [expr {$y - ($facing ? $channel : $back_gap)}]
    puts [format "macro level %d %-22s %s at (%.2f, %.2f)" $level $path $orient $x $y]
    if {$above != ""} {
      set gap [list $column_x [expr {$y + $height}] [expr {$column_x + $column_width}] [lindex $above 0]]
      if {[lindex $above 1]} {
        lappend channels $gap
      } else {
        lappend back_gaps $gap
      }
    }
    set above [list $y $facing]
    set top $next_top
  }
}
set south_strip [expr {$y - $core_bottom}]
puts [format "south strip %.2f um" $south_strip]

# E0 faces up into the north band, E1 stands back to back under it and faces the engine.
set e_x [expr {$core_left + $channel}]
set e0_y [expr {$core_bottom + floor(($core_top - $channel - $e_height - $core_bottom) / $row_height) * $row_height}]
set e1_y [expr {$core_bottom + floor(($e0_y - $back_gap - $e_height - $core_bottom) / $row_height) * $row_height}]
place_macro $e0 $e_x $e0_y MX
place_macro $e1 $e_x $e1_y R0
lappend back_gaps [list $e_x [expr {$e1_y + $e_height}] [expr {$e_x + $e_width}] $e0_y]

# keep-outs
proc blockage {box soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
}

# Nothing faces a back-to-back gap, so cells there would be cut off.
foreach box $back_gaps {
  blockage $box 0
}

# A channel carries only the wires of the SRAM pins that face it. Logic placed there reaches
# the rest of its unit round the column: in run r008 a nor2_1 in the channel under P0 of
# slot 0 drove 283 fF to a gate 314 um below, past both R macros. Each channel is a soft
# keep-out over its whole length, which global placement turns into a region of its own.
foreach box $channels {
  blockage $box 1
}

# Signal wires keep off Metal4 over the SRAMs. The macros block Metal4 only in strips, and
# router wires between the strips broke spacing to the Metal4 supply pins (599 shorts in
# run r008).
set metal4 [[$block getTech] findLayer Metal4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal4 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly along one edge, in the order given.
proc place_edge {side names from to} {
  global die_width die_height
  set layer [expr {$side in {north south} ? "Metal4" : "Metal3"}]
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      north {set location [list $position $die_height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
    }
    set size [expr {$side in {north south} ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# UHS-II lanes on the south edge, slot k under its own quarter, clk_link between slots 1 and 2
set quarter [expr {$die_width / 4}]
for {set slot 0} {$slot < 4} {incr slot} {
  set from [expr {$slot * $quarter + 20}]
  set to [expr {($slot + 1) * $quarter - 20}]
  place_edge south [ports uhs${slot}_*] $from $to
}
place_edge south {clk_link} [expr {2 * $quarter - 10}] [expr {2 * $quarter + 10}]

# USB on the west edge, between the south strip and the engine memories
place_edge west [ports usb_*] [expr {$core_bottom + $south_strip}] [expr {$e1_y - $channel}]

# register port over the west band, clock and resets over the west column, scan over the middle band
set east_end [expr {$west_column + $column_width}]
place_edge north [ports reg_*] $core_left $west_column
place_edge north {clk_core rst_core_n rst_link_n} [expr {$west_column + 300}] [expr {$west_column + 400}]
place_edge north [concat [ports scan_*] test_mode] $east_end $east_column

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# grid
source $::env(FLOW_DIR)/pdn.tcl

report_design_area
write_db $::env(BUILD_DIR)/2_floorplan.odb
