# placement: global placement, spare cells, scan stitching, repair, detailed placement

source $::env(FLOW_DIR)/load.tcl
load_design $::env(BUILD_DIR)/2_floorplan.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# link regions
# Left alone, the placer pulls each slot's link logic up towards its SRAMs and leaves the
# bottom of the south strip empty. A region per slot, as wide as its UHS-II pins and as tall
# as its cells need at LINK_DENSITY, holds that logic there during global placement only,
# because the placer also keeps every other cell out of a region.
set link_groups {}
for {set slot 0} {$slot < 4} {incr slot} {
  set x0 [$core xMax]
  set x1 [$core xMin]
  foreach bterm [$block getBTerms] {
    if {[string match uhs${slot}_* [$bterm getName]]} {
      set x0 [expr {min($x0, [[$bterm getBBox] xMin])}]
      set x1 [expr {max($x1, [[$bterm getBBox] xMax])}]
    }
  }
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match u_slot${slot}/u_link/* [$inst getName]] && ![string match */u_r/* [$inst getName]]
        && ![[$inst getMaster] isBlock]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  set rows [expr {int(ceil($area / $::env(LINK_DENSITY) / ($x1 - $x0) / $row_height))}]
  set y0 [$core yMin]
  set y1 [expr {$y0 + $rows * $row_height}]

  set region [odb::dbRegion_create $block link$slot]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region link$slot]
  foreach inst $members {
    $group addInst $inst
  }
  lappend link_groups $group
  puts [format "link region %d: %d cells, x %.1f to %.1f um, y %.1f to %.1f um" $slot [llength $members] \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

# channel regions
# A channel holds the ties and enable gates of the SRAMs whose pins face it. As a region,
# it keeps every other cell out during global placement.
set channel_groups {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set members {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set edge [expr {[$macro getOrient] == "MX" ? [[$macro getBBox] yMax] : [[$macro getBBox] yMin]}]
    if {$edge != [$box yMin] && $edge != [$box yMax]} {
      continue
    }
    if {[[$macro getBBox] xMax] <= [$box xMin] || [[$macro getBBox] xMin] >= [$box xMax]} {
      continue
    }
    set wrapper [file dirname [$macro getName]]
    foreach inst [$block getInsts] {
      if {[string match $wrapper/* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        lappend members $inst
      }
    }
  }
  if {[llength $members] == 0} {
    error "channel at y = [expr {double([$box yMin]) / $dbu}] um faces no SRAM pins"
  }
  set name channel[llength $channel_groups]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend channel_groups $group
  puts [format "%s: %d cells, y %.1f to %.1f um" $name [llength $members] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# keep-outs lifted
# The placer subtracts every blockage in the core from each region's free area, which
# leaves a link region room for a quarter of its cells (GPL-0301).
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}

# With the regions, the timing-driven mode stops on RSZ-2008 (wire step options empty),
# so timing is left to the repair below.
global_placement -density $::env(PLACE_DENSITY)

# keep-outs back, regions removed
# The channels stay soft, so that legalization leaves their ties in place and repair may
# still buffer there.
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1 soft
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  if {$soft} {
    $blockage setSoft
  }
}
foreach group [concat $link_groups $channel_groups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# SRAM ties at their pins
# The ties of an SRAM have one pin each and little pull in placement. The link region of
# slot 2 held those of its R macro, whose pins lie east of the slot's UHS-II pins, and three
# ended 600 um from their B_BM pins, over the antenna ratio (run r010). Each tie that drives
# an SRAM pin now starts just outside the macro edge under that pin.
set moved_ties 0
foreach inst [$block getInsts] {
  set output [$inst findITerm [expr {[[$inst getMaster] getName] == "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]] || [$output getNet] == "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    set macro [$iterm getInst]
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$macro getBBox]
    if {$y < ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$box yMax] + $row_height}]
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    incr moved_ties
    break
  }
}
puts "SRAM ties moved to their pins: $moved_ties"

# shared ties
# repair_tie_fanout leaves one tie per pin: 5,440 ties in run r014, 0.7% of the core, for
# the SRAMs' BIST, mask and delay pins and the reset pins of flops without a reset. Pins
# of one tie level within TIE_SPAN of each other now share a tie, up to the fanout limit.
# SRAM pins are grouped along their macro's edge and the kept tie stays under the group.
set shared [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_tie(hi|lo)$} $master]} {
    continue
  }
  set output [$inst findITerm [expr {$master == "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
  set net [$output getNet]
  if {$net == "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm != $output} {
      set load $iterm
    }
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    lassign [[$load getInst] getLocation] x y
  }
  set span [expr {int($::env(TIE_SPAN) * $dbu)}]
  if {[[[$load getInst] getMaster] isBlock]} {
    set key [list $master [[$load getInst] getName] [expr {$x / $span}]]
  } else {
    set key [list $master {} [expr {$x / $span}] [expr {$y / $span}]]
  }
  dict lappend shared $key [list $x $inst $load]
}
set kept 0
set removed 0
dict for {key members} $shared {
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $::env(TIE_FANOUT)} {
    set group [lrange $members $first [expr {$first + $::env(TIE_FANOUT) - 1}]]
    set tie [lindex $group 0 1]
    set net [[lindex $group 0 2] getNet]
    set x 0
    set y 0
    foreach member [lrange $group 1 end] {
      lassign $member - other load
      $load disconnect
      $load connect $net
      set old [[$other findITerm [expr {[[$other getMaster] getName] == "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
      odb::dbInst_destroy $other
      odb::dbNet_destroy $old
      incr removed
    }
    if {[lindex $key 1] == ""} {
      foreach member $group {
        lassign [[[lindex $member 2] getInst] getLocation] lx ly
        incr x $lx
        incr y $ly
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    } else {
      lassign [$tie getLocation] - ty
      set middle [lindex $group [expr {[llength $group] / 2}] 0]
      $tie setLocation $middle $ty
    }
    incr kept
  }
}
puts "shared ties: $kept kept, $removed removed"

# spare cells
# They go in after the tie steps, which would share out their ties with the logic's, and
# before stitching, which takes their flops into the chains.
source $::env(FLOW_DIR)/spares.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers and wide nets
# The flow SDC leaves scan_en and test_mode free, so repair sees the scan enable and the
# test-mode resets. repair_design meets the fanout limit of 8 on them with strings of small
# buffers along the loads, far too slow for the tester's budget, so every data net with
# more than 64 loads is rebuilt for timing from its driver. That driver must be a cell,
# hence the port buffers first.
estimate_parasitics -placement
buffer_ports
set wide_drivers {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [llength [$net getITerms]] <= 64} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[$iterm getMTerm] getName}]
  set driver [net_driver $net]
  if {$driver != "" && [lsearch -regexp $loads {^(CLK|GATE_N|A_CLK|B_CLK)$}] < 0} {
    lappend wide_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
}
puts "wide nets: [llength $wide_drivers]"
repair_design
# Given no pin, fully_rebuffer rebuilds every net in the design.
foreach name $wide_drivers {
  set pin [sta::find_pin $name]
  if {$pin == "NULL"} {
    error "no pin $name"
  }
  rsz::fully_rebuffer $pin
}

# setup repair on legal positions
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of the new cells, and no endpoint left unconstrained
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
if {[regexp -nocase {unconstrained} [utl::teeStringEnd]]} {
  error "unconstrained endpoints"
}
write_db $::env(BUILD_DIR)/3_place.odb
