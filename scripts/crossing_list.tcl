# crossings between scan groups in a netlist or database (DESIGN)

source $::env(FLOW_DIR)/clock_groups.tcl
read_design $::env(DESIGN)
set block [ord::get_db_block]

proc is_sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [llength [clock_pins $inst]] > 0}
}

proc start_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  } elseif {$master == "sg13g2_dllrq_1"} {
    return lockup
  }
  return register
}

# Launching registers behind a net, through any logic: a dict of
# {group kind} -> one example, kept per net.
set ::launch_cache [dict create]
proc launches {net} {
  set key [$net getName]
  if {[dict exists $::launch_cache $key]} {
    return [dict get $::launch_cache $key]
  }
  dict set ::launch_cache $key {}
  set found [dict create]
  set driver [net_driver $net]
  if {$driver != ""} {
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      set group [lindex [clock_source [lindex [clock_pins $inst] 0]] 0]
      dict set found [list $group [start_kind $inst]] [$inst getName]
    } else {
      foreach pin [input_pins $inst] {
        if {[$pin getNet] != "NULL"} {
          set found [dict merge [launches [$pin getNet]] $found]
        }
      }
    }
  }
  dict set ::launch_cache $key $found
  return $found
}

# A path from an earlier group to a later one must start at a lockup latch.
# Capture pins are the data inputs of registers, latches and clock gates. Asynchronous
# resets are held in capture, and an SRAM captures nothing with MEN low, so
# neither is counted. A clock gate's enable must come from its own group alone:
# through a latch it would cost half a cycle in func, and from a later group it
# would change the gate's bank in the same capture cycle.
set pairs [dict create]
set failures 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [llength [clock_pins $inst]] == 0} {
    continue
  }
  set to [lindex [clock_source [lindex [clock_pins $inst] 0]] 0]
  set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
  foreach pin [input_pins $inst] {
    set name [[$pin getMTerm] getName]
    if {$name in {CLK GATE_N RESET_B SET_B} || [$pin getNet] == "NULL"} {
      continue
    }
    dict for {source example} [launches [$pin getNet]] {
      lassign $source from kind
      if {$from == $to} {
        continue
      }
      dict incr pairs [list $from $to $kind]
      if {$gate && $failures < 20} {
        puts "FAIL $example (group $from) reaches the clock gate enable [$inst getName]/$name (group $to)"
        incr failures
      } elseif {$from < $to && $kind == "register" && $failures < 20} {
        puts "FAIL $example (group $from) reaches [$inst getName]/$name (group $to) without a lockup latch"
        incr failures
      }
    }
  }
}

puts "from  to  lockup  register  macro"
for {set from 0} {$from < $::env(SCAN_GROUPS)} {incr from} {
  for {set to 0} {$to < $::env(SCAN_GROUPS)} {incr to} {
    if {$from == $to} {
      continue
    }
    set row [lmap kind {lockup register macro} {
      expr {[dict exists $pairs [list $from $to $kind]] ? [dict get $pairs [list $from $to $kind]] : 0}
    }]
    puts [format "%4d %3d %7d %9d %6d" $from $to {*}$row]
  }
}
if {$failures > 0} {
  puts "crossing_list: earlier-to-later paths without a lockup latch, or gate enables from another group"
  exit 1
}
puts "crossing_list: pass"
