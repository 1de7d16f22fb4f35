# one mode's SDC written out with its port budgets resolved, for hand-off (MODE_SDC, VIEW_CORNER)

# The project SDCs take their port budgets from the registers' mean clock arrival through the
# sign-off's helper procs. write_sdc gives the register that they chose as -reference_pin, so the
# hand-off copy needs no procs and holds at every corner.
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(OUT_SDC)
