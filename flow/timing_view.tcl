# Liberty timing model of the final design at one corner (VIEW_CORNER = slow or fast)

set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# One corner per session, because with several corners loaded write_timing_model gives the
# fast view the slow corner's clock-to-output delays.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)

# Parasitics go in before the SDC, whose port delays are set from the clock arrivals.
read_spef $views/${name}_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The driving cells that the SDC sets on the inputs count into the model's input arcs.
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib
