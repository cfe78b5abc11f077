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

# The macro pins are 24 nm squares on M4 at the macro edge. Where an M5 track crosses a pin column the
# router drops a via onto the pin, and its M4 enclosure reaches into the macro's obstruction. V4 and M5
# are kept off the pin columns, so that every pin is entered along M4 from the channel. A column that
# a supply strap already covers needs no keep-out, and gets none, since the two would short.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set margin [[$tech findLayer M5] getPitch]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set kept_out 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set left [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
  set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set right [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
  set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set covered 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
      set covered 1
      break
    }
  }
  if {$covered} continue
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
  }
  incr kept_out
}
puts "pin columns kept free of V4 and M5: $kept_out of $macros macros"

# Global route. Without -allow_congestion the router stops where demand exceeds the tracks, and so
# does this stage. The report lists the gcells over the capacity less the reserve for detailed routing.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack $reports/global_route.rpt
set text [open $reports/congestion.rpt]
set congested [regexp -all -line {^violation type} [read $text]]
close $text

# repair on the global routes, then legal places and routes for what it changed
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_slack $reports/global_route_repaired.rpt
set antennas_global [check_antennas -report_file $reports/antenna_global.rpt]

# detailed route
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
set text [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $text]]
close $text
set summary [open $reports/route.rpt w]
puts $summary "gcells over the reserve at global route $congested"
puts $summary "antenna violations at global route $antennas_global"
puts $summary "antenna violations $antennas"
puts $summary "router violations $violations"
close $summary

# The extraction drops the router's patches from the database, so both views are written first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Extracted timing. There is one set of rules for the kit, read into every scene. Router violations
# must not hide the timing, so shorts are extracted as drawn.
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $reports/route.spef
foreach scene $scenes {
  read_spef -corner $scene $reports/route.spef
}
report_slack $reports/timing.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_latency > $reports/clock_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
