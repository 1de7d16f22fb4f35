# clock tree: mux placement, gated leaves, trees, SRAM clocks on the register tree

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
load_design $::env(BUILD_DIR)/3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Register and latch clock pins below a clock net, through clock gates
proc clock_leaves {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] != "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {$gated != "NULL" && [[$iterm getMTerm] getName] == "CLK"} {
      lappend leaves {*}[clock_leaves [$gated getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# SRAM columns
# Vertical wires cannot cross a stack of SRAMs, so a clock cell inside a column reaches its
# loads round the column. Placement parasitics assume a straight wire, and in run r009 the
# clk_core trees of the four groups, balanced on those, arrived 0.85 ns apart after routing.
# Each stack of macros that overlap in x is one column.
proc column_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set merged [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set others {}
    foreach column $boxes {
      lassign $column x0 y0 x1 y1
      if {$x1 > [lindex $merged 0] && $x0 < [lindex $merged 2]} {
        set merged [list [expr {min($x0, [lindex $merged 0])}] [expr {min($y0, [lindex $merged 1])}] \
          [expr {max($x1, [lindex $merged 2])}] [expr {max($y1, [lindex $merged 3])}]]
      } else {
        lappend others $column
      }
    }
    set boxes [concat $others [list $merged]]
  }
  return $boxes
}

# x of a cell of width w at x, moved beside the column that it lies in
proc beside_columns {x y width} {
  set core [[ord::get_db_block] getCoreArea]
  foreach column $::columns {
    lassign $column x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set west [expr {$x0 - $width}]
    if {$x1 >= [$core xMax] || ($west >= [$core xMin] && $x - $west < $x1 - $x)} {
      return $west
    }
    return $x1
  }
  return $x
}
set columns [column_boxes]

# clock muxes at the centre of their loads
# Synthesis leaves the eight muxes by the north pins, so each slot's link clock would climb the
# whole die from clk_link and come back down to the south strip. Each mux goes to the mean
# position of the registers, latches, gates and SRAM ports that it clocks.
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cmux_(core|link)\d} [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 8} {
  error "expected 8 clock muxes, found [llength $muxes]"
}
foreach mux $muxes {
  set leaves [clock_leaves [[$mux findITerm X] getNet]]
  set x 0.0
  set y 0.0
  foreach iterm $leaves {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set px [expr {([$box xMin] + [$box xMax]) / 2}]
      set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set x [expr {int($x / [llength $leaves])}]
  set y [expr {int($y / [llength $leaves])}]
  set x [beside_columns $x $y [[$mux getMaster] getWidth]]
  $mux setLocation $x $y
  puts [format "%s: %d loads, placed at %.1f %.1f um" [$mux getName] [llength $leaves] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# gated subtrees
# Left to the builder, every gate output gets a tree of its own, a buf_16 driving eight more
# (490 buffers and 22,183 um2 for 2,080 flops in run r024). Each gate drives leaves of ours
# instead, and the builder sees the gate's clock pin as one more register sink.

# pins split across the longer side of their box into count groups of nearly equal size
proc split_pins {pins count} {
  if {$count == 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins {lindex $pin 0}]
  set ys [lmap pin $pins {lindex $pin 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -integer -index $axis $pins]
  set first [expr {($count + 1) / 2}]
  set size [expr {round(double([llength $pins]) * $first / $count)}]
  return [concat [split_pins [lrange $pins 0 $size-1] $first] \
    [split_pins [lrange $pins $size end] [expr {$count - $first}]]]
}

proc group_centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    incr x [lindex $pin 0]
    incr y [lindex $pin 1]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# largest distance between two pins of a group
proc group_diameter {pins} {
  set widest 0
  foreach a $pins {
    foreach b $pins {
      set widest [expr {max($widest, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
    }
  }
  return $widest
}

# Groups of at most size pins around count centres, refined from the split above. The banks
# interleave, and a split alone leaves long groups. Each round gives every pin to the nearest
# centre with room, closest pairs first, and then moves the centres.
proc cluster_pins {pins count size} {
  set groups [split_pins $pins $count]
  for {set round 0} {$round < 20} {incr round} {
    set pairs {}
    set centre 0
    foreach group $groups {
      lassign [group_centre $group] cx cy
      set index 0
      foreach pin $pins {
        lappend pairs [list [expr {abs([lindex $pin 0] - $cx) + abs([lindex $pin 1] - $cy)}] $index $centre]
        incr index
      }
      incr centre
    }
    set placed [dict create]
    set regrouped [lrepeat [llength $groups] {}]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair distance index centre
      if {[dict exists $placed $index] || [llength [lindex $regrouped $centre]] >= $size} {
        continue
      }
      dict set placed $index 1
      lset regrouped $centre end+1 [lindex $pins $index]
    }
    set regrouped [lsearch -all -inline -not -exact $regrouped {}]
    if {$regrouped eq $groups} {
      break
    }
    set groups $regrouped
  }
  return $groups
}

# A gate always drives buf_4 leaves, never its flops. From the typical Liberty, the GCLK
# output of sg13g2_slgcp_1 reaches the 150 ps clock slew limit at 35 fF, and eight flop clock
# pins already take 23.5 fF, which leaves 80 um of wire (0.145 fF/um) for a leaf of 100 um.
# A gated net with register sinks would also get a tree from the builder again.
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUF)]
set cluster_size $::env(CTS_CLUSTER_SIZE)
set cluster_diameter [expr {int($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set leaf_reach [expr {int($::env(GATED_LEAF_REACH) * $dbu)}]
set gated_nets [dict create]
set leaf_nets [dict create]
set driver_nets [dict create]
set gated_sinks 0
set wide_gates 0

# A gate whose leaves load it beyond GATE_DRIVER_LOAD drives them through a buf_8 beside it.
# From the slow Liberty, sg13g2_slgcp_1 adds 4.7 ns/pF against 0.6 for buf_8, so past about
# 35 fF the extra stage is the faster path. In run r028 the link_cmd gates of the slot buffers
# drove 8 leaves over up to 561 um, and their output slew of 0.94 ns put 56 scan flops a slot
# up to 1.4 ns behind their group.
set driver_master [[ord::get_db] findMaster $::env(GATE_DRIVER_BUF)]
set leaf_pin_load [expr {1000 * [get_property [lindex [get_lib_pins */$::env(CTS_LEAF_BUF)/A] 0] capacitance]}]
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output == "NULL" || [$output getNet] == "NULL"} {
    continue
  }
  set net [$output getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm == $output} {
      continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact {CLK GATE GATE_N A_CLK B_CLK} [[$iterm getMTerm] getName]] < 0} {
      error "[$gate getName] drives $pin, which is not a clock pin"
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend pins [list $x $y $iterm]
  }
  if {[llength $pins] == 0} {
    continue
  }
  if {[llength $pins] > $cluster_size * $cluster_size} {
    error "[$gate getName] clocks [llength $pins] pins, more than [expr {$cluster_size * $cluster_size}]\
      on $cluster_size leaves of $cluster_size, so its bank must be split over several gates"
  }

  # fewest leaves within the diameter, or else the narrowest of up to eight
  set count [expr {([llength $pins] + $cluster_size - 1) / $cluster_size}]
  set widest ""
  while {$count <= min($cluster_size, [llength $pins])} {
    set trial [cluster_pins $pins $count $cluster_size]
    set trial_widest [tcl::mathfunc::max {*}[lmap group $trial {group_diameter $group}]]
    if {$widest == "" || $trial_widest < $widest} {
      set groups $trial
      set widest $trial_widest
    }
    if {$widest <= $cluster_diameter} {
      break
    }
    incr count
  }

  # gate to the middle of its groups
  set gx 0
  set gy 0
  foreach group $groups {
    lassign [group_centre $group] x y
    incr gx $x
    incr gy $y
  }
  set gx [expr {$gx / [llength $groups]}]
  set gy [expr {$gy / [llength $groups]}]
  lassign [$gate getLocation] old_x old_y
  $gate setLocation [beside_columns $gx $gy [[$gate getMaster] getWidth]] $gy
  if {$widest > $cluster_diameter} {
    incr wide_gates
  }

  # one leaf for each group, from its middle toward the gate
  # The GCLK output of sg13g2_slgcp_1 is four times weaker than a buf_4, so every micron of
  # wire that moves from the gate's net onto a leaf's net is clocked faster. A leaf moves in
  # steps of a tenth of the way for as long as its farthest pin stays within reach.
  set leaf_places {}
  foreach group $groups {
    lassign [group_centre $group] cx cy
    set x $cx
    set y $cy
    for {set step 1} {$step <= 10} {incr step} {
      set tx [expr {int($cx + $step * ($gx - $cx) / 10.0)}]
      set ty [expr {int($cy + $step * ($gy - $cy) / 10.0)}]
      set farthest [tcl::mathfunc::max {*}[lmap pin $group {
        expr {abs([lindex $pin 0] - $tx) + abs([lindex $pin 1] - $ty)}}]]
      if {$farthest > $leaf_reach} {
        break
      }
      set x $tx
      set y $ty
    }
    lappend leaf_places [list $x $y]
    set index [dict size $leaf_nets]
    set leaf [odb::dbInst_create $block $leaf_master clkbuf_gated_$index]
    set leaf_net [odb::dbNet_create $block clknet_gated_$index]
    $leaf_net setSigType CLOCK
    foreach pin $group {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    [$leaf findITerm A] connect $net
    [$leaf findITerm X] connect $leaf_net
    $leaf setLocation [beside_columns $x $y [$leaf_master getWidth]] $y
    $leaf setPlacementStatus PLACED
    # The builder leaves a net alone when its driver is one of its own buffers.
    $leaf setSourceType TIMING
    dict set leaf_nets [$leaf_net getName] [llength $group]
  }

  # gate load from its leaves' pins and the half perimeter of their wire
  set xs [list $gx]
  set ys [list $gy]
  foreach place $leaf_places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set load [expr {[llength $groups] * $leaf_pin_load + $::env(CLOCK_WIRE_CAP) * $span}]
  set driven ""
  if {$load > $::env(GATE_DRIVER_LOAD)} {
    set index [dict size $driver_nets]
    set driver [odb::dbInst_create $block $driver_master clkbuf_gated_driver_$index]
    set driver_net [odb::dbNet_create $block clknet_gated_driver_$index]
    $driver_net setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {$iterm != $output} {
        $iterm disconnect
        $iterm connect $driver_net
      }
    }
    [$driver findITerm A] connect $net
    [$driver findITerm X] connect $driver_net
    $driver setLocation [beside_columns $gx $gy [$driver_master getWidth]] $gy
    $driver setPlacementStatus PLACED
    $driver setSourceType TIMING
    dict set driver_nets [$driver_net getName] [llength $groups]
    dict set gated_nets [$net getName] 1
    set driven ", through a driver"
  } else {
    dict set gated_nets [$net getName] [llength $groups]
  }
  incr gated_sinks [llength $pins]
  puts [format "%s: %d pins on %d leaves, widest %.0f um, gate moved %.0f um, load %.1f fF%s" [$gate getName] \
    [llength $pins] [llength $groups] [expr {double($widest) / $dbu}] \
    [expr {double(abs($gx - $old_x) + abs($gy - $old_y)) / $dbu}] $load $driven]
}
puts [format "gated subtrees: %d gates, %d leaves, %.1f um2 for %d pins, %d gates with a leaf over %s um" \
  [dict size $gated_nets] [dict size $leaf_nets] \
  [expr {[dict size $leaf_nets] * [$leaf_master getWidth] * [$leaf_master getHeight] / double($dbu * $dbu)}] \
  $gated_sinks $wide_gates $::env(CTS_CLUSTER_DIAMETER)]
puts [format "gate drivers: %d, %.1f um2" [dict size $driver_nets] \
  [expr {[dict size $driver_nets] * [$driver_master getWidth] * [$driver_master getHeight] / double($dbu * $dbu)}]]
detailed_placement

# SRAM clock pins off the tree builder
# Left on the clock nets, the SRAMs get a macro tree of their own with an insertion delay
# unlike the registers'. Their pins are taken off now and hung on the register tree below.
# A pin behind a gate is already on a leaf of ours and stays there.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm != "NULL" && [$iterm getNet] != "NULL" && ![dict exists $leaf_nets [[$iterm getNet] getName]]} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins set aside: [llength $sram_clocks]"

# trees
# IHP's Liberty allows a fanout of 8, clock nets included, so leaves take 8 sinks at most.
# With insertion delay on, the builder puts gate clock pins on a macro tree beside the
# registers' and pads it with delay buffers (71 in run r024). Without it, a gate is one more
# sink of its group's register tree.
set_dont_use $::env(REPAIR_DONT_USE)
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) -sink_clustering_buffer $::env(CTS_LEAF_BUF) \
  -balance_levels -repair_clock_nets -apply_ndr none -no_insertion_delay

# gated nets and their leaves as built above
foreach {name loads} [concat $gated_nets $driver_nets $leaf_nets] {
  set net [$block findNet $name]
  if {$net == "NULL" || [llength [$net getITerms]] != $loads + 1} {
    error "the tree builder changed clock net $name"
  }
}
foreach name [concat [dict keys $gated_nets] [dict keys $driver_nets]] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {![$iterm isOutputSignal] && ![string match clkbuf_gated_* [[$iterm getInst] getName]]} {
      error "the tree builder put [[$iterm getInst] getName] on gated net $name"
    }
  }
}

# Leaf buffers of a clock net's tree: those whose output drives no other clock buffer
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] != "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output == "NULL"} {
      continue
    }
    set below [leaf_buffers $output]
    if {[llength $below] == 0} {
      lappend leaves $inst
    } else {
      lappend leaves {*}$below
    }
  }
  return $leaves
}

# SRAM clocks back, each from a buffer of its own at leaf level
# The new buffer takes the master of the nearest leaf buffer and its input net, so the SRAM
# sees the same number of stages as the registers beside it. It goes beside the column, level
# with its pin, and the move below leaves it there. The payload buffers' A_CLK comes from
# the link tree in the south strip, up to 1,422 um away, and that wire belongs on the
# stronger tree buffer ahead of the leaf: moved by its pins, slot 3's P1 buffer went to the
# foot of column 2 in run r036, and its buf_4 drove 1,240 um of wire up to a pin at 1.05 ns.
set index 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found px py
  set best ""
  set best_distance 0
  foreach leaf [leaf_buffers $root] {
    set parent [[$leaf findITerm A] getNet]
    if {[llength [$parent getITerms]] > 8} {
      continue
    }
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best == "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best == ""} {
    # a net without a tree: the pin goes back on its own net
    $iterm connect $root
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: on [$root getName], no tree"
    continue
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  set y [expr {int($py) - 10 * $dbu}]
  $buffer setLocation [beside_columns [expr {int($px)}] $y [[$best getMaster] getWidth]] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s: from %s, leaf %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Tree cells that the builder put in a column move out of it, to the side or end that is
# nearest to the pin that drives them and the pins that they drive. The nearest side alone
# made branches zigzag across a column, because the builder sets a branch point between its
# loads: in run r033 a group 3 branch to the xbar crossed column 1 five times and came
# 0.83 ns after its group's mean at the slow corner. Cells are placed in turn until none
# changes side, since each one's pins are the next one's neighbours. A pin in a channel is
# reached from the side of its column, never across the macros: counted straight, an SRAM
# clock buffer went to the foot of its column in run r034, 1,236 um below its pin, and the
# pin's slew reached 1.19 ns.

# Manhattan length between two points outside the columns, with the detour round a column
# that lies across it
# A column flush with the core edge has no way round on that side: in run r038 a leaf over
# slot 3's channel went to the north end of column 2 because the east side counted as open,
# and its wire came back down the west side, 1,538 um to its loads.
proc open_sides {column} {
  if {[info exists ::column_sides($column)]} {
    return $::column_sides($column)
  }
  lassign $column x0 y0 x1 y1
  set core [[ord::get_db_block] getCoreArea]
  set room [[[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUF)] getWidth]
  set sides {}
  if {$x0 - $room >= [$core xMin]} {
    lappend sides $x0
  }
  if {$x1 + $room <= [$core xMax]} {
    lappend sides $x1
  }
  set ::column_sides($column) $sides
  return $sides
}

proc open_distance {ax ay bx by} {
  set length [expr {abs($ax - $bx) + abs($ay - $by)}]
  foreach column $::columns {
    lassign $column x0 y0 x1 y1
    if {min($ax, $bx) <= $x0 || max($ax, $bx) >= $x1 || min($ay, $by) >= $y0 || max($ay, $by) <= $y1} {
      continue
    }
    set detours {}
    foreach side [open_sides $column] {
      lappend detours [expr {$side == $x0 ? min($ax, $bx) - $x0 : $x1 - max($ax, $bx)}]
    }
    incr length [expr {2 * [::tcl::mathfunc::min {*}$detours]}]
  }
  return $length
}

# length from a point outside the columns to a pin, which may lie in a channel and is then
# reached along the channel from an open side of its column
proc column_distance {ax ay bx by} {
  foreach column $::columns {
    lassign $column x0 y0 x1 y1
    if {$bx > $x0 && $bx < $x1 && $by > $y0 && $by < $y1} {
      set lengths {}
      foreach side [open_sides $column] {
        lappend lengths [expr {[open_distance $ax $ay $side $by] + abs($bx - $side)}]
      }
      return [::tcl::mathfunc::min {*}$lengths]
    }
  }
  return [open_distance $ax $ay $bx $by]
}

# places beside the column on each side that lies in the core
proc column_exits {column inst} {
  lassign $column x0 y0 x1 y1
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set core [[ord::get_db_block] getCoreArea]
  set exits {}
  if {$x0 - $width >= [$core xMin]} {
    lappend exits [list [expr {$x0 - $width}] $y]
  }
  if {$x1 + $width <= [$core xMax]} {
    lappend exits [list $x1 $y]
  }
  if {$y0 - $height >= [$core yMin]} {
    lappend exits [list $x [expr {$y0 - $height}]]
  }
  if {$y1 + $height <= [$core yMax]} {
    lappend exits [list $x $y1]
  }
  return $exits
}

# driver of a cell's input and the loads of its output, where their wires run
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] != $inst && [$other isOutputSignal] != $output} {
        lappend points [pin_point $other]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found bx by
      if {$found} {
        lappend points [list $bx $by]
      }
    }
  }
  return $points
}

set inside {}
foreach inst [$block getInsts] {
  if {![regexp {^(clkbuf_|delaybuf_|clkload)} [lindex [split [$inst getName] /] end]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach column $columns {
    lassign $column x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside [list $inst [column_exits $column $inst]]
    }
  }
}
set passes 0
set changed 1
while {$changed > 0 && $passes < 10} {
  incr passes
  set changed 0
  foreach entry $inside {
    lassign $entry inst exits
    set neighbours [net_neighbours $inst]
    set best ""
    foreach exit $exits {
      lassign $exit ex ey
      set cost 0
      foreach point $neighbours {
        incr cost [column_distance $ex $ey {*}$point]
      }
      if {$best == "" || $cost < $best_cost} {
        set best $exit
        set best_cost $cost
      }
    }
    if {$best != "" && $best != [lrange [$inst getLocation] 0 1]} {
      $inst setLocation {*}$best
      incr changed
    }
  }
}
puts "clock cells moved out of the columns: [llength $inside], $passes passes, $changed moved in the last"

# branches across a column
# The move keeps each cell beside most of its neighbours, so a branch can still cross a
# column and come back at the next level: in run r038 the branch of group 1 to the USB port
# went from the west side of column 1 to the east at levels 1 and 2 and back at level 3, and
# its registers came 0.54 ns after the mean of the core port registers. Each tree buffer,
# level by level from the root, moves to the buffer of its driver's level and tree that it
# reaches by the shortest way, if that buffer has room and the way is at least
# CLOCK_REHANG_GAIN shorter. The tree keeps its depth, so each register keeps its stages.
proc tree_place {inst} {
  set driver [net_driver [[$inst findITerm A] getNet]]
  set level 0
  while {$driver != "" && [regexp {^clkbuf_\d+_} [[$driver getInst] getName]]} {
    incr level
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver == ""} {
    return ""
  }
  return [list [[$driver getInst] getName] $level]
}

set tree_buffers [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_\d+_} [$inst getName]]} {
    continue
  }
  set place [tree_place $inst]
  if {$place != ""} {
    dict lappend tree_buffers $place $inst
  }
}
set gain [expr {int($::env(CLOCK_REHANG_GAIN) * $dbu)}]
set rehung 0
foreach place [lsort -index 1 -integer [dict keys $tree_buffers]] {
  lassign $place root level
  if {$level == 0 || ![dict exists $tree_buffers [list $root [expr {$level - 1}]]]} {
    continue
  }
  set parents [dict get $tree_buffers [list $root [expr {$level - 1}]]]
  foreach inst [dict get $tree_buffers $place] {
    set input [$inst findITerm A]
    lassign [pin_point $input] x y
    set driver [[net_driver [$input getNet]] getInst]
    lassign [pin_point [$driver findITerm X]] dx dy
    set now [column_distance $dx $dy $x $y]
    set best ""
    foreach parent $parents {
      set output [$parent findITerm X]
      set loads 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$parent == $driver || $loads >= 8} {
        continue
      }
      lassign [pin_point $output] px py
      set length [column_distance $px $py $x $y]
      if {$length + $gain <= $now && ($best == "" || $length < $best_length)} {
        set best $parent
        set best_length $length
      }
    }
    if {$best != ""} {
      $input disconnect
      $input connect [[$best findITerm X] getNet]
      puts [format "tree buffer %s from %s to %s, %.0f um of wire to %.0f" [$inst getName] [$driver getName] \
        [$best getName] [expr {$now / double($dbu)}] [expr {$best_length / double($dbu)}]]
      incr rehung
    }
  }
}
puts "tree buffers moved to a nearer driver: $rehung"

# far clock pins
# The builder clusters sinks without seeing the columns, and the move above can put a
# driver on the other side of a column from its registers. In run r014, 148 clock nets had
# a load more than 300 um from the driver, and their register clock pins were over the slew
# limit at typical (334 ps at 1,012 um). Register, latch and gate clock pins beyond
# CLOCK_SPLIT_DISTANCE get a buffer of their own, at the middle of each group of them. That
# buffer may stay in a channel: its pins are there, and its input wire runs along it.
set split_distance [expr {int($::env(CLOCK_SPLIT_DISTANCE) * $dbu)}]
set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUF)]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver == ""} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$iterm == $driver || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $dx) + abs($y - $dy) > $split_distance} {
      lappend far [list $x $y $iterm]
    }
  }
  # groups of up to eight pins, each within the split distance of its first pin
  set far [lsort -integer -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] x0 y0
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry x y
      if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $split_distance} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set x 0
    set y 0
    foreach entry $group {
      incr x [lindex $entry 0]
      incr y [lindex $entry 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set buffer [odb::dbInst_create $block $split_master clkbuf_split_$split]
    set output [odb::dbNet_create $block clknet_split_$split]
    $output setSigType CLOCK
    foreach entry $group {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "buffers for far clock pins: $split"

# long branches off clock pin nets
# Every clock pin on a net sees the slew of all its wire, so a long branch from that net to
# another buffer slows the pins beside the driver too. In run r038 a buf_16 west of column 2
# drove eight loads, among them a leaf 1,415 um away and two split buffers 986 and 441 um away,
# and a register pin 193 um from it read 161 ps at the typical corner. On a net with register,
# latch, gate or SRAM clock pins, the buffers farther than CLOCK_REPEAT_DISTANCE by way of the
# columns take their clock from one CLOCK_REPEATER_BUF beside the driver.
set repeat_distance [expr {int($::env(CLOCK_REPEAT_DISTANCE) * $dbu)}]
set repeater_master [[ord::get_db] findMaster $::env(CLOCK_REPEATER_BUF)]
set repeaters 0
foreach net [$block getNets] {
  if {[$net getSigType] != "CLOCK" || [$net getFirstOutput] == "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [pin_point $driver] dx dy
  set pins 0
  set far {}
  set longest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      incr pins
      continue
    }
    set length [column_distance $dx $dy {*}[pin_point $iterm]]
    if {$length > $repeat_distance} {
      lappend far $iterm
      set longest [expr {max($longest, $length)}]
    }
  }
  if {$pins == 0 || [llength $far] == 0} {
    continue
  }
  set repeater [odb::dbInst_create $block $repeater_master clkbuf_repeat_$repeaters]
  set output [odb::dbNet_create $block clknet_repeat_$repeaters]
  $output setSigType CLOCK
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $output
  lassign [[$driver getInst] getLocation] x y
  $repeater setLocation [beside_columns $x $y [$repeater_master getWidth]] $y
  $repeater setPlacementStatus PLACED
  puts [format "%s: %d of its loads behind a repeater, the farthest %.0f um away" [[$driver getInst] getName] \
    [llength $far] [expr {$longest / double($dbu)}]]
  incr repeaters
}
puts "repeaters for long branches: $repeaters"

# gate clock taps
# A gated flop is clocked through its gate and a leaf, where an ungated one sees a tree leaf
# only, and sg13g2_slgcp_1 is slow on a net of several leaves. With the gates on tree leaves
# the gated flops came 0.9 to 1.4 ns after their groups at the slow corner, and hold repair
# added 2,649 buffers against 357. Each gate therefore takes its clock from a buf_4 tap beside
# it, fed from the buffer up its branch whose output, one leaf delay later, comes closest to
# the gate's present arrival less that lateness. A branch buffer keeps its fanout of eight.
proc pin_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# mean arrival at the ungated scan flops of each group
# The nets have changed since the last trace, so the cache of clock sources starts afresh.
proc ungated_means {} {
  set ::clock_source_cache [dict create]
  set arrivals [dict create]
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $::leaf_nets [[[$inst findITerm CLK] getNet] getName]]} {
      continue
    }
    dict lappend arrivals [clock_source [$inst findITerm CLK]] [pin_arrival [$inst findITerm CLK]]
  }
  return [dict map {source values} $arrivals {mean $values}]
}

# mean arrival at the pins below a gate's leaves, through its driver if it has one
proc gated_mean {gate} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_gated_* [$inst getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend arrivals [pin_arrival $iterm]
      }
    }
  }
  return [mean $arrivals]
}

# arrivals in functional mode
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set means [ungated_means]
set tap_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUF)]
set taps 0

# tree buffers of each group clock above its gates
# In run r028 the gates whose branch buffers all had eight loads got no tap, so a tap may
# also come from another branch of the same tree within GATE_TAP_REACH of the gate.
proc above_gates {inst} {
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver == ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^u_cmux_(core|link)\d\\?/} [$inst getName]]} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
  }
}
set tap_reach [expr {int($::env(GATE_TAP_REACH) * $dbu)}]
set tree_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] \
      || [regexp {^clkbuf_(gated|tap|sram)_} [$inst getName]] \
      || [[$inst findITerm A] getNet] == "NULL" || [[[$inst findITerm A] getNet] getSigType] != "CLOCK" \
      || [[$inst findITerm X] getNet] == "NULL" \
      || ![above_gates $inst]} {
    continue
  }
  dict lappend tree_buffers [clock_source [$inst findITerm A]] [$inst getName]
}
set lateness [dict create]
foreach name [dict keys $gated_nets] {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  set clock [$gate findITerm CLK]
  set late [expr {[gated_mean $gate] - [dict get $means [clock_source $clock]]}]
  dict set lateness [$gate getName] $late

  # buffers up the branch, the gate's own driver first
  set branch {}
  set net [$clock getNet]
  while {[$net getFirstOutput] != "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    lappend branch $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $branch] < 1} {
    continue
  }
  set arrival [pin_arrival $clock]
  set leaf_delay [expr {$arrival - [pin_arrival [[lindex $branch 0] findITerm A]]}]
  set target [expr {$arrival - $late}]
  set best ""
  set best_error [expr {abs($late)}]
  lassign [$gate getLocation] gate_x gate_y
  set candidates [lrange $branch 1 end]
  set source [clock_source $clock]
  set names [expr {[dict exists $tree_buffers $source] ? [dict get $tree_buffers $source] : {}}]
  foreach buffer_name $names {
    # a buffer that lost its last load to an earlier tap is gone
    set driver [$block findInst $buffer_name]
    if {$driver == "NULL"} {
      continue
    }
    lassign [$driver getLocation] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) <= $tap_reach && [lsearch -exact $branch $driver] < 0} {
      lappend candidates $driver
    }
  }
  foreach driver $candidates {
    set output [[$driver findITerm X] getNet]
    set error [expr {abs([pin_arrival [$driver findITerm X]] + $leaf_delay - $target)}]
    if {[llength [$output getITerms]] <= 8 && $error < $best_error - 0.05} {
      set best $driver
      set best_error $error
    }
  }
  if {$best == ""} {
    continue
  }

  set old_net [$clock getNet]
  set tap [odb::dbInst_create $block $tap_master clkbuf_tap_$taps]
  set tap_net [odb::dbNet_create $block clknet_tap_$taps]
  $tap_net setSigType CLOCK
  $clock disconnect
  $clock connect $tap_net
  [$tap findITerm A] connect [[$best findITerm X] getNet]
  [$tap findITerm X] connect $tap_net
  lassign [$gate getLocation] x y
  $tap setLocation [beside_columns $x $y [$tap_master getWidth]] $y
  $tap setPlacementStatus PLACED

  # buffers left without a load go
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] != "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $parent
  }
  incr taps
}

# lateness left
estimate_parasitics -placement
set means [ungated_means]
set before {}
set after {}
foreach name [dict keys $gated_nets] {
  set gate [[[$block findNet $name] getFirstOutput] getInst]
  set late [expr {[gated_mean $gate] - [dict get $means [clock_source [$gate findITerm CLK]]]}]
  lappend before [dict get $lateness [$gate getName]]
  lappend after $late
  puts [format "%s: flops %.3f ns late, %.3f ns before the taps" [$gate getName] $late \
    [dict get $lateness [$gate getName]]]
}
puts [format "gate clock taps: %d of %d gates, gated flops late by %.3f ns on average, %.3f ns before" \
  $taps [dict size $gated_nets] [mean $after] [mean $before]]
unset_case_analysis [get_ports test_mode]

detailed_placement
global_connect
write_db $::env(BUILD_DIR)/4_1_trees.odb
