# flops behind a clock gate, by clock and unit, and the cell map of the power breakdown

source $::env(FLOW_DIR)/clock_groups.tcl
read_design $::env(DESIGN)

set block [ord::get_db_block]

# Unit of a cell: the top module's instance, and inside a slot the instance below it, down to
# the link's own units.
proc unit_of {name} {
  set parts [split [string map {\\ {}} $name] /]
  if {[llength $parts] == 1} {
    return top
  }
  set depth 1
  if {[string match u_slot* [lindex $parts 0]]} {
    set depth [expr {[lindex $parts 1] eq "u_link" ? 3 : 2}]
  }
  set depth [expr {min($depth, [llength $parts] - 1)}]
  return [join [lrange $parts 0 [expr {$depth - 1}]] /]
}

proc is_gate {inst} {
  string match sg13g2_slgcp* [[$inst getMaster] getName]
}

# Clock cells from a clock pin back to the functional clock port, nearest first. At a clock mux
# the path goes on from its functional input (A0).
set ::path_cache [dict create]
proc clock_path {iterm} {
  set net [$iterm getNet]
  if {$net == "NULL"} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on a clock path and has no net"
  }
  set key [$net getName]
  if {[dict exists $::path_cache $key]} {
    return [dict get $::path_cache $key]
  }
  set driver [net_driver $net]
  if {$driver == ""} {
    set path {}
  } else {
    set inst [$driver getInst]
    set next [$inst findITerm A0]
    if {$next == "NULL" || ![regexp {^u_cmux_(core|link)(\d)\\?/} [$inst getName]]} {
      set next [$inst findITerm CLK]
    }
    if {$next == "NULL"} {
      set next [lindex [input_pins $inst] 0]
    }
    set path [linsert [clock_path $next] 0 $inst]
  }
  dict set ::path_cache $key $path
  return $path
}

# registers, latches, gates and SRAM ports, with the clock cells above them
set kinds [dict create]
set domains [dict create]
set clock_load [dict create]
set flops [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
  set pins [clock_pins $inst]
  if {[llength $pins] == 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match RM_* $master]} {
    set kind sram
  } elseif {[is_gate $inst]} {
    set kind gate
  } elseif {[$inst findITerm GATE_N] != "NULL"} {
    set kind latch
  } else {
    set kind register
  }
  set unit [unit_of [$inst getName]]
  foreach pin $pins {
    if {[$pin getNet] == "NULL"} {
      continue
    }
    set domain [lindex [clock_source $pin] 1]
    set path [clock_path $pin]
    dict set kinds [$inst getName] $kind
    if {[dict exists $domains [$inst getName]] && [dict get $domains [$inst getName]] ne $domain} {
      dict set domains [$inst getName] core+link
    } else {
      dict set domains [$inst getName] $domain
    }
    foreach cell $path {
      dict update clock_load [$cell getName] loads {
        dict incr loads $unit
      }
      dict set domains [$cell getName] $domain
    }
    if {$kind eq "register"} {
      set key [list $domain $unit]
      dict incr flops $key
      foreach cell $path {
        if {[is_gate $cell]} {
          dict incr gated $key
          break
        }
      }
    }
  }
}
foreach name [dict keys $clock_load] {
  if {![dict exists $kinds $name]} {
    dict set kinds $name clock
  }
}

# Logic takes the clock of the registers, latches, gates and SRAM pins that its output reaches.
set ::reach [dict create]
proc reached_domains {inst} {
  set name [$inst getName]
  if {[dict exists $::reach $name]} {
    return [dict get $::reach $name]
  }
  dict set ::reach $name {}
  set found {}
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] == "NULL"} {
      continue
    }
    foreach sink [[$out getNet] getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set next [$sink getInst]
      if {[dict exists $::kinds [$next getName]]} {
        lappend found [dict get $::domains [$next getName]]
      } else {
        lappend found {*}[reached_domains $next]
      }
    }
    if {[llength [[$out getNet] getBTerms]] > 0} {
      lappend found port
    }
  }
  set found [lsort -unique $found]
  dict set ::reach $name $found
  return $found
}
set ::kinds $kinds
set ::domains $domains

set map [open $::env(CELL_MAP) w]
puts $map "instance\tkind\tdomain\tunit\tclock_sinks"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set unit [unit_of $name]
  set sinks {}
  if {[dict exists $kinds $name]} {
    set kind [dict get $kinds $name]
    set domain [dict get $domains $name]
    if {$kind eq "clock"} {
      set sinks [dict get $clock_load $name]
    }
  } else {
    set kind logic
    set domain [join [reached_domains $inst] +]
  }
  puts $map [join [list [string map {\\ {}} $name] $kind $domain $unit $sinks] \t]
}
close $map

# share of flops behind a clock gate
set total 0
set total_gated 0
puts "clock  unit                           flops  gated  share"
foreach key [lsort [dict keys $flops]] {
  set count [dict get $flops $key]
  set behind [expr {[dict exists $gated $key] ? [dict get $gated $key] : 0}]
  incr total $count
  incr total_gated $behind
  puts [format "%-6s %-30s %5d  %5d  %5.1f%%" {*}$key $count $behind [expr {100.0 * $behind / $count}]]
}
if {$total == 0} {
  error "no flops in $::env(DESIGN)"
}
foreach domain {core link} {
  set count 0
  set behind 0
  dict for {key value} $flops {
    if {[lindex $key 0] eq $domain} {
      incr count $value
      if {[dict exists $gated $key]} {
        incr behind [dict get $gated $key]
      }
    }
  }
  puts [format "clk_%s: %d of %d flops behind a clock gate (%.1f%%)" $domain $behind $count [expr {100.0 * $behind / max($count, 1)}]]
}
puts [format "gated share: %d of %d flops behind a clock gate (%.1f%%)" $total_gated $total [expr {100.0 * $total_gated / $total}]]
