# spare clusters of a database (DESIGN): whole, tied off, clocked and chained, and within reach of every cell

source $::env(FLOW_DIR)/clock_groups.tcl
read_db $::env(DESIGN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set failures 0

proc fail {message} {
  global failures
  if {$failures < 20} {
    puts "FAIL $message"
  }
  incr failures
}

proc um {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [string match CORE* [$master getType]] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}}
}

# net ahead of any buffers and hold delay cells
proc source_net {net} {
  for {set hops 0} {$hops < 1000} {incr hops} {
    set driver [net_driver $net]
    if {$driver == "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
  }
  error "trace from [$net getName] does not end"
}

# clusters by name, and the regions that placement recorded
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare(\d+)_([a-z0-9]+_\d+)$} [$inst getName] -> cluster cell]} {
    dict set clusters $cluster $cell $inst
  }
}
set record [odb::dbStringProperty_find $block spare_regions]
if {$record == "NULL"} {
  fail "the database records no spare regions"
  set regions [dict create]
} else {
  set regions [$record getValue]
}
if {[dict size $regions] == 0} {
  fail "no spare clusters recorded"
}
dict for {cluster region} $regions {
  if {![dict exists $clusters $cluster]} {
    fail "spare$cluster ($region) is missing"
  }
}

# flops on the chains, by chain, walked back from each scan_out
set chain_of [dict create]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    fail "no scan_out\[$chain\]"
    continue
  }
  set driver [net_driver [source_net [$port getNet]]]
  while {$driver != "" && [is_scan_flop [$driver getInst]]} {
    set flop [$driver getInst]
    if {[dict exists $chain_of [$flop getName]]} {
      break
    }
    dict set chain_of [$flop getName] $chain
    set scan_input [[$flop findITerm SCD] getNet]
    if {$scan_input == "NULL"} {
      break
    }
    set driver [net_driver [source_net $scan_input]]
  }
}

# each cluster whole
set expected {}
foreach {master count} $::env(SPARE_CELLS) {
  set stem [regsub {_\d+$} [regsub {^sg13g2_} $master {}] {}]
  for {set index 0} {$index < $count} {incr index} {
    lappend expected ${stem}_$index $master
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]
set centres {}
set spare_area 0.0
set spare_cells 0
set spread 0.0
set groups [dict create]
dict for {cluster cells} $clusters {
  set name spare$cluster
  if {![dict exists $regions $cluster]} {
    fail "$name is in no recorded region"
  }
  dict for {cell inst} $cells {
    if {![dict exists $expected $cell]} {
      fail "$name has an unexpected cell [$inst getName]"
    }
  }
  set whole 1
  dict for {cell master} $expected {
    if {![dict exists $cells $cell]} {
      fail "$name lacks ${name}_$cell"
      set whole 0
      continue
    }
    set inst [dict get $cells $cell]
    set actual [[$inst getMaster] getName]
    # Repair may size the flop, which is free of dont_touch.
    if {[string match *sdfrbpq* $master] ? ![string match sg13g2_sdfrbpq_* $actual] : $actual != $master} {
      fail "[$inst getName] is $actual, not $master"
    }
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      set supply [expr {$type == "POWER" ? "VDD" : "VSS"}]
      if {$type in {POWER GROUND} && ([$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $supply)} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $supply"
      }
    }
  }

  # centre, spread and area, also of a cluster that lacks cells
  set sx 0.0
  set sy 0.0
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    incr spare_cells
  }
  set cx [expr {$sx / [dict size $cells]}]
  set cy [expr {$sy / [dict size $cells]}]
  foreach inst [dict values $cells] {
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot(([$box xMin] + [$box xMax]) / 2.0 - $cx, ([$box yMin] + [$box yMax]) / 2.0 - $cy))}]
  }
  lappend centres [list $cx $cy $name]

  if {!$whole} {
    continue
  }

  # ties and outputs
  set flop [dict get $cells sdfrbpq_0]
  set lows [lmap {cell inst} $cells {expr {[string match tielo_* $cell] ? [$inst getName] : [continue]}}]
  set high [[dict get $cells tiehi_0] getName]
  dict for {cell inst} $cells {
    if {$inst == $flop} {
      if {[$inst isDoNotTouch]} {
        fail "[$inst getName] is dont_touch, which stops the tree builder"
      }
      continue
    }
    if {![$inst isDoNotTouch]} {
      fail "[$inst getName] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {[string match tie* $cell]} {
          if {$net == "NULL" || [llength [$net getITerms]] - 1 > $::env(TIE_FANOUT)} {
            fail "[$inst getName] drives [expr {$net == "NULL" ? 0 : [llength [$net getITerms]] - 1}] pins"
          }
        } elseif {$net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not open"
        }
      } elseif {[$iterm isInputSignal]} {
        set driver [expr {$net == "NULL" ? "" : [net_driver $net]}]
        if {$driver == "" || [[$driver getInst] getName] ni $lows} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is not tied low in its cluster"
        }
      }
    }
  }

  # flop: tied data, reset high, scan enable, group clock, chain of its group
  foreach {pin ties} [list D $lows RESET_B [list $high]] {
    set net [[$flop findITerm $pin] getNet]
    set driver [expr {$net == "NULL" ? "" : [net_driver $net]}]
    if {$driver == "" || [[$driver getInst] getName] ni $ties} {
      fail "[$flop getName]/$pin is not tied to its cluster's [expr {$pin == "D" ? "tielo" : "tiehi"}]"
    }
  }
  set net [[$flop findITerm SCE] getNet]
  if {$net == "NULL" || [source_net $net] != $scan_enable} {
    fail "[$flop getName]/SCE is not on scan_en"
  }
  if {[catch {clock_source [$flop findITerm CLK]} source]} {
    fail "[$flop getName] has no group clock: $source"
    set source {}
  } else {
    dict incr groups $source
  }
  if {![dict exists $chain_of [$flop getName]]} {
    fail "[$flop getName] is on no scan chain"
  } elseif {$source != {}} {
    set chain [dict get $chain_of [$flop getName]]
    if {$chain * $::env(SCAN_GROUPS) / $::env(SCAN_CHAINS) != [lindex $source 0]} {
      fail "[$flop getName] of group [lindex $source 0] is on chain $chain"
    }
  }

}

# counts apart from the logic
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  if {[is_standard_cell $inst] && ![regexp {^spare\d+_} [$inst getName]]} {
    incr logic_cells
    set logic_area [expr {$logic_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
puts "spare_check: region    clusters"
set by_region [dict create]
dict for {cluster region} $regions {
  dict incr by_region $region
}
dict for {region count} $by_region {
  puts [format "spare_check: %-9s %8d" $region $count]
}
puts [format "spare_check: %d clusters, %d cells, %.1f um2 of spares (%.2f%% of the logic's %d cells and %.1f um2)" \
  [dict size $clusters] $spare_cells $spare_area [expr {100.0 * $spare_area / max($logic_area, 1.0)}] $logic_cells $logic_area]
puts "spare_check: flops by group and clock: $groups"
puts [format "spare_check: a cell lies at most %.1f um from its cluster's centre" [um $spread]]

# reach
set worst -1.0
set worst_cell ""
set worst_cluster ""
set far 0
foreach inst [$block getInsts] {
  if {![is_standard_cell $inst] || [regexp {^spare\d+_} [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  set nearest_cluster ""
  foreach centre $centres {
    lassign $centre cx cy cluster
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $reach} {
    incr far
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
if {$worst < 0} {
  fail "no standard cells"
} elseif {$worst_cluster == ""} {
  fail "no spare cluster to measure from"
} else {
  set line [format "%s is %.1f um from the nearest spare cluster (%s)" $worst_cell [um $worst] $worst_cluster]
  if {$far > 0} {
    fail "$line, and $far cells lie beyond $::env(SPARE_REACH) um"
  } else {
    puts "spare_check: worst distance: $line, reach $::env(SPARE_REACH) um"
  }
}

if {$failures > 0} {
  puts "spare_check: $failures failures"
  exit 1
}
puts "spare_check: pass"
