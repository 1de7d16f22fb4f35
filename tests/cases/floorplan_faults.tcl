# placed design DB with the one floorplan fault that FAULT names, as BAD_DB

read_db $::env(DB)
set block [ord::get_db_block]

switch $::env(FAULT) {
  outline {
    # A die one row taller. The north pins move up with their edge, so only the outline is wrong.
    set die [$block getDieArea]
    set row 3780
    foreach port [$block getBTerms] {
      foreach pin [$port getBPins] {
        if {[[$pin getBBox] yMax] != [$die yMax]} {
          continue
        }
        set boxes [lmap box [$pin getBoxes] {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach box $boxes {
          lassign $box layer x0 y0 x1 y1
          odb::dbBox_create $pin $layer $x0 [expr {$y0 + $row}] $x1 [expr {$y1 + $row}]
        }
        $pin setPlacementStatus PLACED
      }
    }
    set taller [odb::Rect]
    $taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $row}]
    $block setDieArea $taller
  }

  orientation {
    # payload SRAM turned R90
    set sram [$block findInst u_slot2/u_buffer/u_p0/u_mem]
    $sram setPlacementStatus PLACED
    $sram setOrient R90
  }

  pin_side {
    # USB port moved to the north edge
    set port [$block findBTerm usb_out_valid]
    set layer [[$block getTech] findLayer Metal4]
    set die [$block getDieArea]
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer 1000000 [expr {[$die yMax] - 800}] 1000200 [$die yMax]
    $pin setPlacementStatus PLACED
  }

  chain_clock {
    # link flop ahead of a core flop in a chain of group 0
    set core_flop ""
    set link_flop ""
    foreach inst [$block getInsts] {
      if {[$inst findITerm SCD] == "NULL"} {
        continue
      }
      if {$core_flop == "" && [string match u_slot0/u_buffer/* [$inst getName]]} {
        set core_flop $inst
      }
      if {$link_flop == "" && [string match u_slot0/u_link/* [$inst getName]]} {
        set link_flop $inst
      }
    }
    [$core_flop findITerm SCD] connect [[$link_flop findITerm Q] getNet]
  }

  keepout {
    # soft keep-out of one channel cut to its mouth
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        odb::dbBlockage_create $block [$box xMin] [$box yMin] [expr {[$box xMin] + 80000}] [$box yMax]
        odb::dbBlockage_destroy $blockage
        break
      }
    }
  }

  obstruction {
    # one SRAM open on Metal4
    odb::dbObstruction_destroy [lindex [$block getObstructions] 0]
  }

  default {
    error "no floorplan fault '$::env(FAULT)'"
  }
}

write_db $::env(BAD_DB)
