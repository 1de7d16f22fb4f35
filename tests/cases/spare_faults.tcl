# placed design DB with the one spare fault that FAULT names, as BAD_DB

read_db $::env(DB)
set block [ord::get_db_block]
set record [odb::dbStringProperty_find $block spare_regions]

# A removed flop's chain is joined round it, so that only the planted rule breaks.
proc remove_cell {inst} {
  set block [ord::get_db_block]
  set scan_output [$inst findITerm Q]
  if {$scan_output != "NULL" && [$scan_output getNet] != "NULL"} {
    set before [[$inst findITerm SCD] getNet]
    set after [$scan_output getNet]
    foreach iterm [$after getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $before
      }
    }
    foreach bterm [$after getBTerms] {
      $bterm disconnect
      $bterm connect $before
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

switch $::env(FAULT) {
  far {
    # every cluster of slot 3 gone, with its record
    set kept {}
    dict for {cluster region} [$record getValue] {
      if {$region != "slot3"} {
        lappend kept $cluster $region
        continue
      }
      foreach inst [$block getInsts] {
        if {[string match spare${cluster}_* [$inst getName]]} {
          remove_cell $inst
        }
      }
    }
    $record setValue $kept
  }

  part {
    # one NAND gate of the first cluster gone
    remove_cell [$block findInst spare0_nand2_1]
  }

  supply {
    # one NOR gate of the first cluster off VDD, as global_connect leaves a dont_touch cell
    set inst [$block findInst spare0_nor2_0]
    $inst setDoNotTouch 0
    [$inst findITerm VDD] disconnect
    $inst setDoNotTouch 1
  }

  default {
    error "no spare fault '$::env(FAULT)'"
  }
}

write_db $::env(BAD_DB)
