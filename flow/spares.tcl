# spare cells: clusters over the standard-cell area, inputs tied, flop on its group clock

source $::env(FLOW_DIR)/clock_groups.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE_PITCH=0 leaves the spares out, as for the first gated build, whose area sets their count.
if {$::env(SPARE_PITCH) == 0} {
  puts "spares: none"
  return
}

foreach inst [$block getInsts] {
  if {[regexp {^spare\d+_} [$inst getName]]} {
    error "spares: [$inst getName] is already placed"
  }
}

# regions by instance name
set regions {
  engine {u_bot_engine/* u_reg_port/*}
  usb {u_usb_port/*}
  crossbar {u_xbar/* u_hop_*}
  slot0 {u_slot0/*}
  slot1 {u_slot1/*}
  slot2 {u_slot2/*}
  slot3 {u_slot3/*}
}

proc region_of {name} {
  foreach {region patterns} $::regions {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $region
      }
    }
  }
  return ""
}

# Centres on a macro or in a gap between two backs move to the nearest point clear of them,
# so that legalization keeps each cluster in one piece and close to its centre. The channels
# take clusters of their own: a cell in the east column's channels can lie 700 um from the
# column's side.
set footprints {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {$::env(MACRO_HALO) * $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]
  }
}
set clearance [expr {15 * $dbu}]
set obstacles [lmap box $footprints {
  lassign $box x0 y0 x1 y1 margin
  list [expr {$x0 - $margin - $clearance}] [expr {$y0 - $margin - $clearance}] \
    [expr {$x1 + $margin + $clearance}] [expr {$y1 + $margin + $clearance}]
}]
set core [$block getCoreArea]
set open_area [list [expr {[$core xMin] + $clearance}] [expr {[$core yMin] + $clearance}] \
  [expr {[$core xMax] - $clearance}] [expr {[$core yMax] - $clearance}]]

proc obstructed {x y {boxes obstacles}} {
  foreach box [set ::$boxes] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc clear_of_macros {centre} {
  lassign $centre x y
  if {![obstructed $x $y]} {
    return $centre
  }
  lassign $::open_area ox0 oy0 ox1 oy1
  set best ""
  set best_distance Inf
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    set cx [expr {min(max($x, $x0), $x1)}]
    set cy [expr {min(max($y, $y0), $y1)}]
    foreach candidate [list [list $x0 $cy] [list $x1 $cy] [list $cx $y0] [list $cx $y1]] {
      lassign $candidate px py
      if {$px < $ox0 || $px > $ox1 || $py < $oy0 || $py > $oy1 || [obstructed $px $py]} {
        continue
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best == ""} {
    error "spares: no free place near [format {%.1f %.1f} [expr {$x / $::dbu}] [expr {$y / $::dbu}]] um"
  }
  return $best
}

# standard cells by region
# Global placement leaves some cells on the macros (435 of release 1.1's), and they count where
# legalization will take them, beside the macro. The ties of the scan_out ports go at stitching.
set cells_x {}
set cells_y {}
set cells_region {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set output [$inst findITerm L_LO]
  if {$output != "NULL" && [$output getNet] != "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[obstructed $x $y footprints]} {
    lassign [clear_of_macros [list $x $y]] x y
  }
  set region [region_of [$inst getName]]
  lappend cells_x $x
  lappend cells_y $y
  lappend cells_region $region
}

# Repair puts a buffer at every signal pin after stitching, so the pins count as cells too.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend cells_x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0, [$core xMin]), [$core xMax])}]
  lappend cells_y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0, [$core yMin]), [$core yMax])}]
  lappend cells_region ""
}

# clusters on a grid
# One cluster in every SPARE_PITCH square that holds standard cells or signal pins, at the one
# nearest the mean position of the square's cells. A cell and the cluster of its own square lie
# in one square, so no cell is farther than the square's diagonal from a cluster. Placement fills
# the rows at a nearly even density, so the regions get clusters in proportion to their logic.
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set squares [dict create]
foreach x $cells_x y $cells_y region $cells_region {
  set key [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]]
  dict lappend squares $key [list $x $y $region]
}
set counts [dict create]
set centres [dict create]
foreach key [lsort -dictionary [dict keys $squares]] {
  set members [dict get $squares $key]
  set mx [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
  set my [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set best ""
  set best_distance Inf
  set votes [dict create]
  foreach member $members {
    lassign $member x y region
    set distance [expr {hypot($x - $mx, $y - $my)}]
    if {$distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
    if {$region != ""} {
      dict incr votes $region
    }
  }

  # a square of pins and unit-less cells only counts as top level
  set region top
  if {[dict size $votes] > 0} {
    set region [lindex [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]] 0]
  }
  dict lappend centres $region [clear_of_macros $best]
  dict incr counts $region
}

# clock nets below the group muxes, before the trees
set clock_nets [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_cmux_(core|link)(\d)\\?/} [$inst getName] -> domain group]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      dict set clock_nets [list $group $domain] [$iterm getNet]
    }
  }
}
if {[dict size $clock_nets] != 2 * $::env(SCAN_GROUPS)} {
  error "spares: found [dict size $clock_nets] clock mux outputs, expected [expr {2 * $::env(SCAN_GROUPS)}]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [clock_source [$inst findITerm CLK]]]
  }
}

# group and domain of most flops near a centre; the circle doubles where it holds none
proc nearby_clock {x y} {
  set radius [expr {100 * $::dbu}]
  while {1} {
    set votes [dict create]
    foreach flop $::flops {
      lassign $flop fx fy source
      if {hypot($fx - $x, $fy - $y) <= $radius} {
        dict incr votes $source
      }
    }
    if {[dict size $votes] > 0} {
      set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $votes]]
      return [lindex $ranked 0]
    }
    set radius [expr {2 * $radius}]
  }
}

# clusters
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set scan_enable [[$block findBTerm scan_en] getNet]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {type net} $supplies {
  if {$net == "NULL"} {
    error "spares: no $type net"
  }
}
set cluster 0
set record {}
foreach region [dict keys $counts] {
  foreach centre [lsort -real -index 0 [dict get $centres $region]] {
    lassign $centre cx cy
    set cells {}
    foreach {master count} $::env(SPARE_CELLS) {
      set stem [regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}]
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare${cluster}_${stem}_$index]
        dict lappend cells $stem $inst
      }
    }

    # two rows side by side at the centre, legalized with the rest
    set all [concat {*}[dict values $cells]]
    set width 0
    foreach inst $all {
      incr width [[$inst getMaster] getWidth]
    }
    set x0 [expr {[$core xMin] + round(($cx - $width / 4.0 - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + round(($cy - [$core yMin]) / $row_height) * $row_height}]
    set x [list $x0 $x0]
    set index 0
    foreach inst $all {
      set row [expr {$index % 2}]
      $inst setLocation [lindex $x $row] [expr {$y - $row * $row_height}]
      $inst setPlacementStatus PLACED
      lset x $row [expr {[lindex $x $row] + [[$inst getMaster] getWidth]}]
      incr index
    }

    # inputs low, eight to a tie, the flop's reset high
    set flop [lindex [dict get $cells sdfrbpq] 0]
    set low {}
    foreach inst $all {
      if {$inst == $flop || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend low $iterm
        }
      }
    }
    lappend low [$flop findITerm D]
    set ties [dict get $cells tielo]
    if {[llength $low] > $::env(TIE_FANOUT) * [llength $ties]} {
      error "spares: [llength $low] inputs for [llength $ties] tie cells"
    }
    set index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block spare${cluster}_low_$index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $low 0 [expr {$::env(TIE_FANOUT) - 1}]] {
        $iterm connect $net
      }
      set low [lrange $low $::env(TIE_FANOUT) end]
      incr index
    }
    set tie [lindex [dict get $cells tiehi] 0]
    set net [odb::dbNet_create $block spare${cluster}_high]
    [$tie findITerm L_HI] connect $net
    [$flop findITerm RESET_B] connect $net

    # The flop stays free of dont_touch, which stops the tree builder (ODB-0370).
    set source [nearby_clock $cx $cy]
    [$flop findITerm CLK] connect [dict get $clock_nets $source]
    [$flop findITerm SCE] connect $scan_enable

    # supplies before dont_touch
    # global_connect skips a dont_touch cell (ODB-0383), so every later stage would leave a
    # spare gate's VDD and VSS pins open.
    foreach inst $all {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
          $iterm connect [dict get $supplies $type]
        }
      }
      if {$inst != $flop} {
        $inst setDoNotTouch 1
      }
    }

    lappend record $cluster $region
    puts [format "spare%d: %s, centre %.1f %.1f um, scan group %d, clk_%s" $cluster $region \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] {*}$source]
    incr cluster
  }
}

# The region of each cluster is kept in the database for the checks and the spare map.
odb::dbStringProperty_create $block spare_regions $record

puts "spares: region    clusters"
dict for {region count} $counts {
  puts [format "spares: %-9s %8d" $region $count]
}
puts "spares: $cluster clusters on a $::env(SPARE_PITCH) um grid"
