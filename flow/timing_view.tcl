# Liberty timing model of the final design in one mode (VIEW_MODE) at one corner (VIEW_CORNER)

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)

# One corner per session, because with several corners loaded write_timing_model gives the
# fast view the slow corner's clock-to-output delays.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_spef $views/${name}_$corner.spef

# The hand-off SDC of the mode, so that the model sees the same case settings and loads as
# integration does, without its driving cells. write_timing_model counts a clock port's driving
# cell into every arc of that clock, and integration times the block behind its own drivers.
set stream [open $views/$mode.sdc]
set lines [split [read $stream] \n]
close $stream
if {[llength [lsearch -all -regexp $lines {^\s*set_driving_cell\M.*\\$}]] > 0} {
  error "$mode.sdc: a set_driving_cell command runs over several lines"
}
set constraints [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
set undriven $views/${mode}_${corner}_undriven.sdc
set stream [open $undriven w]
puts $stream [join $constraints \n]
close $stream
read_sdc $undriven
file delete $undriven

write_timing_model -library_name ${name}_${mode}_$corner -cell_name $name $views/${name}_${mode}_$corner.lib

# write_timing_model gives VDD and VSS as plain input pins. We turn them into supply pins with a
# voltage map, so that no tool takes them for signal inputs.
set model $views/${name}_${mode}_$corner.lib
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);\n} $text line volts]} {
  error "$model: no nom_voltage"
}
set supplies 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
  incr supplies [regsub [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $supply] $text \
    [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type] text]
}
if {$supplies != 2} {
  error "$model: $supplies of the supply pins VDD and VSS found"
}
set text [string map [list $line "$line  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"] $text]
set stream [open $model w]
puts -nonewline $stream $text
close $stream
