# placed design DB with a cut link in chain 3 (FAULT=cut) or a group 0 flop of chain 0 swapped with a group 3 flop of
# chain 12 (FAULT=swap), as BAD_DB

read_db $::env(DB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# flops of a chain from scan_in to scan_out, through any buffers on the links
proc chain_flops {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[set driver [driver_of $net]] != ""} {
    set inst [$driver getInst]
    if {[$inst findITerm SCD] != "NULL"} {
      set flops [linsert $flops 0 $inst]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "chain $chain passes through [$inst getName]"
    }
  }
  return $flops
}

# A middle flop whose links on both sides are plain nets, and the flop after it.
proc middle_flop {chain} {
  set flops [chain_flops $chain]
  for {set index [expr {[llength $flops] / 2}]} {$index < [llength $flops] - 1} {incr index} {
    set flop [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    set previous [lindex $flops [expr {$index - 1}]]
    if {[[$next findITerm SCD] getNet] == [[$flop findITerm Q] getNet]
        && [[$flop findITerm SCD] getNet] == [[$previous findITerm Q] getNet]} {
      return [list $flop $next]
    }
  }
  error "chain $chain has no flop between plain links"
}

switch $::env(FAULT) {
  cut {
    lassign [middle_flop 3] cut
    [$cut findITerm SCD] disconnect
    puts "chain 3: [$cut getName] has no scan input"
  }

  swap {
    lassign [middle_flop 0] early early_next
    lassign [middle_flop 12] late late_next
    set early_in [[$early findITerm SCD] getNet]
    set late_in [[$late findITerm SCD] getNet]
    foreach {pin net} [list [$early findITerm SCD] $late_in [$late findITerm SCD] $early_in \
                           [$early_next findITerm SCD] [[$late findITerm Q] getNet] \
                           [$late_next findITerm SCD] [[$early findITerm Q] getNet]] {
      $pin disconnect
      $pin connect $net
    }
    puts "chains 0 and 12: [$early getName] and [$late getName] swapped"
  }

  default {
    error "no chain fault '$::env(FAULT)'"
  }
}

write_db $::env(BAD_DB)
