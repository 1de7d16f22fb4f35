# group clock trees balanced against each other

# In test modes scan_clk<k> reaches both muxes of group k, and the link tree is shorter than
# the core tree, which spans the slot's SRAM column and its hub modules. Every path from a
# link register to a core register of the group would then need a hold fix of the
# difference. Buffers after each link mux close the gap. In functional mode each functional
# clock then reaches its four group trees at different times, which the port registers'
# skew limit does not allow. Buffers ahead of the earlier groups' muxes close that gap,
# where the scan clocks do not pass.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_1_trees.odb
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BALANCE_BUF)]
estimate_parasitics -placement

# mean clock arrival of a group's registers of one kind
proc mean_arrival {group domain} {
  set sum 0.0
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SCD] == "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {[clock_source $iterm] != [list $group $domain]} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# one buffer in front of an input pin, or behind an output pin, at the pin's cell
proc add_buffer {iterm name} {
  lassign [[$iterm getInst] getLocation] x y
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block clknet_$name]
  $net setSigType CLOCK
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {[[$iterm getMTerm] getIoType] == "OUTPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $old
  } else {
    [$buffer findITerm A] connect $old
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# link against core of each group, under the scan clocks
set_case_analysis 1 [get_ports test_mode]
for {set group 0} {$group < 4} {incr group} {
  set mux [$block findInst u_cmux_link$group/u_cell]
  set core [mean_arrival $group core]
  set link [mean_arrival $group link]
  set start $link
  set stages 0
  # one buffer at a time, stopping within half a stage of the core mean
  while {$stages < $::env(BALANCE_MAX_STAGES)} {
    set step [expr {$stages == 0 ? 0.1 : ($link - $start) / $stages}]
    if {$link + $step / 2 > $core} {
      break
    }
    add_buffer [$mux findITerm X] clkbuf_balance_${group}_$stages
    incr stages
    estimate_parasitics -placement
    set link [mean_arrival $group link]
  }
  puts [format "shift, group %d: core %.3f ns, link %.3f ns before, %.3f ns after %d buffers" \
    $group $core $start $link $stages]
}
unset_case_analysis [get_ports test_mode]

# the four groups of each functional clock, in functional mode
# Each group earlier than the latest gets buffers ahead of its mux, one at a time, until it is
# within half a stage of the latest group's first mean. Chasing the latest mean instead made
# two groups overtake each other in turn: in run r040 every group took all 16 buffers and the
# core means still spread over 0.243 ns.
set_case_analysis 0 [get_ports test_mode]
foreach domain {core link} {
  set means [lmap group {0 1 2 3} {mean_arrival $group $domain}]
  set target [tcl::mathfunc::max {*}$means]
  set counts {}
  foreach group {0 1 2 3} start $means {
    set mean $start
    set stages 0
    # one buffer stage at the slow corner (0.080 to 0.088 ns in run r009)
    while {$stages < $::env(BALANCE_MAX_STAGES)} {
      set step [expr {$stages == 0 ? 0.085 : ($mean - $start) / $stages}]
      if {$mean + $step / 2 > $target} {
        break
      }
      add_buffer [[$block findInst u_cmux_${domain}$group/u_cell] findITerm A0] \
        clkbuf_func_${domain}${group}_$stages
      incr stages
      estimate_parasitics -placement
      set mean [mean_arrival $group $domain]
    }
    lappend counts $stages
  }
  set means [lmap group {0 1 2 3} {mean_arrival $group $domain}]
  puts [format "func, %s: group means %s ns, buffers %s" $domain [lmap mean $means {format %.3f $mean}] $counts]
}
unset_case_analysis [get_ports test_mode]

detailed_placement
global_connect
write_db $::env(BUILD_DIR)/4_2_balanced.odb
