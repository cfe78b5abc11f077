set_thread_count $::env(THREADS)

# scenes: both modes at the slow and the fast corner, clocks propagated
define_corners func_slow func_fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner func_slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner func_fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(RC_FILE)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set reports $::env(REPORTS)
set scenes {func_slow func_fast shift_slow shift_fast}
proc report_slack {file} {
  global scenes
  set summary [open $file w]
  puts $summary [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene $scenes {
    set handle [sta::find_scene $scene]
    puts $summary [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
      [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
      [expr {1e12 * [sta::worst_slack_scene $handle min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
  }
  close $summary
}

# Global route. Without -allow_congestion the router stops on overflow, and so does this stage: a
# layout that overflows here does not route clean in detail.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $reports/global_route.rpt

# repair on the global routes, then legal places and routes for what it changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack $reports/global_route_repaired.rpt
check_antennas -report_file $reports/antenna_global.rpt

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/antenna.rpt

# The extraction drops the router's patches from the database, so both views are written first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Extracted timing. There is one set of rules for the kit, read into every scene.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $reports/route.spef
foreach scene $scenes {
  read_spef -corner $scene $reports/route.spef
}
report_slack $reports/timing.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
