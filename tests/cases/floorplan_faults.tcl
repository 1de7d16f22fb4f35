# placed design DB with a die one row taller, a payload SRAM turned R90, a USB port moved north, a link flop in a core chain,
# a channel keep-out cut to its mouth and an SRAM open on Metal4, as BAD_DB

read_db $::env(DB)
set block [ord::get_db_block]

set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 3780}]
$block setDieArea $taller

set sram [$block findInst u_slot2/u_buffer/u_p0/u_mem]
$sram setPlacementStatus PLACED
$sram setOrient R90

set port [$block findBTerm usb_out_valid]
set layer [[$block getTech] findLayer Metal4]
set die [$block getDieArea]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer 1000000 [expr {[$die yMax] - 800}] 1000200 [$die yMax]
$pin setPlacementStatus PLACED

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

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [expr {[$box xMin] + 80000}] [$box yMax]
    odb::dbBlockage_destroy $blockage
    break
  }
}
odb::dbObstruction_destroy [lindex [$block getObstructions] 0]

write_db $::env(BAD_DB)
