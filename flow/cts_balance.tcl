# link trees delayed to their group's core tree under the shift clocks

# In test modes scan_clk<k> reaches both muxes of group k, and the link tree is shorter than
# the core tree, which spans the slot's SRAM column and its hub modules. Every path from a
# link register to a core register of the group would then need a hold fix of the
# difference. Buffers after each link mux close the gap. In functional mode clk_link is
# asynchronous to clk_core and its port budgets follow the mean arrival, so the extra
# latency costs nothing there.

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_groups.tcl
set ::clock_tree_built 1
load_design $::env(BUILD_DIR)/4_1_trees.odb $::env(BALANCE_SDC)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(BALANCE_BUF)]
estimate_parasitics -placement

# mean clock arrival of a group's registers of one kind, less the shift clock's offset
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
  return [expr {$sum / $count - 2.5 * $group}]
}

for {set group 0} {$group < 4} {incr group} {
  set mux [$block findInst u_cmux_link$group/u_cell]
  lassign [$mux getLocation] x y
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
    set output [$mux findITerm X]
    set tree_net [$output getNet]
    set buffer [odb::dbInst_create $block $buffer_master clkbuf_balance_${group}_$stages]
    set net [odb::dbNet_create $block clknet_balance_${group}_$stages]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr stages
    estimate_parasitics -placement
    set link [mean_arrival $group link]
  }
  puts [format "group %d: core %.3f ns, link %.3f ns before, %.3f ns after %d buffers" \
    $group $core $start $link $stages]
}
detailed_placement
global_connect
write_db $::env(BUILD_DIR)/4_2_balanced.odb
