set reports $::env(REPORTS)

# typical corner, final netlist and its parasitics
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)

# Activity of the measured window. Pins that the timer reaches from a clock port through buffers
# alone take the clock's activity from the constraints, the same as the VCD shows there. Behind a
# clock gate the VCD's activity holds.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $reports/annotation.rpt

report_power -digits 6 > $reports/power.rpt
report_power -instances [get_cells *] -digits 6 > $reports/instances.rpt
