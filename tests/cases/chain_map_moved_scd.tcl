# database (DB) with the scan input of one group 1 flop moved onto a group 2 chain link, as BAD_DB

source $::env(FLOW_DIR)/clock_groups.tcl
read_db $::env(DB)

# a flop of the group whose scan input comes straight from another scan flop
proc plain_link {group} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || [lindex [clock_source [$inst findITerm CLK]] 0] != $group} {
      continue
    }
    set driver [net_driver [[$inst findITerm SCD] getNet]]
    if {$driver != "" && [[$driver getMTerm] getName] == "Q" && [is_scan_flop [$driver getInst]]} {
      return $inst
    }
  }
  error "no plain chain link in group $group"
}

set moved [plain_link 1]
set link [[[plain_link 2] findITerm SCD] getNet]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $link
puts "[$moved getName] takes its scan input from [$link getName]"

write_db $::env(BAD_DB)
