# hand-off views of the final design: DEF, netlists, abstract and parasitics

source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(DESIGN_DB)
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# supplies of cells added late
global_connect

# layout
write_def $views/$name.def
write_abstract_lef -bloat_occupied_layers $views/$name.lef

# netlists
# The logical netlist leaves out fill and decap cells, which have no function. Antenna diodes
# stay, because the extracted nets end on their pins. The netlist with supplies keeps every
# instance, so that it can be compared with the layout.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] == "CORE_SPACER"} {
      lappend spacers [$master getName]
    }
  }
}
write_verilog -remove_cells $spacers $views/$name.v
write_verilog -include_pwr_gnd $views/${name}_pg.v

# parasitics
# The kit has one set of extraction rules, so every corner gets the same RC values.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
foreach corner $::env(CORNERS) {
  file delete $views/${name}_$corner.spef
  write_spef $views/${name}_$corner.spef
}

# A design without detailed routing extracts nothing, and write_spef then writes no file and
# raises no error.
foreach corner $::env(CORNERS) {
  if {![file exists $views/${name}_$corner.spef]} {
    error "no parasitics extracted from $::env(DESIGN_DB)"
  }
}
