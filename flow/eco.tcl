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
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set reports $::env(REPORTS)
set scenes {func_slow func_fast shift_slow shift_fast}

proc extract {name} {
  global scenes reports
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
  write_spef $reports/$name.spef
  foreach scene $scenes {
    read_spef -corner $scene $reports/$name.spef
  }
}
proc worst {side} {
  global scenes
  set slack 1.0
  foreach scene $scenes {
    set slack [expr {min($slack, [sta::worst_slack_scene [sta::find_scene $scene] $side])}]
  }
  return $slack
}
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

# Pins, cells and places of every net, to find the nets that the repair touched.
proc net_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# timing of the routed layout, extracted
extract route
report_slack $reports/before.rpt

# rule check of the routed layout as it stands
drt::check_drc -output_file $reports/drc_before.rpt
set text [open $reports/drc_before.rpt]
set violations [regexp -all -line {^violation type} [read $text]]
close $text
set failing [expr {[worst max] < 0 || [worst min] < 0}]
set added 0
set changed 0

if {$failing || $violations} {
  set before [net_shapes]
  remove_fillers
  global_route -start_incremental

  # setup, then hold, on the extracted wires
  if {$failing} {
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_ARGS)
  }

  # Ends that the repair left short of hold get a buffer each, at the pin.
  foreach scene $scenes {
    with_output_to_variable text [list report_checks -path_delay min -scenes $scene -format end -group_path_count 200]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
      set target [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
      if {[info exists buffered($pin)] || [llength $target] == 0} continue
      set buffered($pin) 1
      insert_buffer -load_pins $target -buffer_cell $::env(HOLD_BUFFER) \
        -buffer_name eco_hold_$added -net_name eco_hold_$added
      incr added
    }
  }
  detailed_placement

  # Every net whose pins changed or moved loses its wires and is routed again.
  set after [net_shapes]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  global_connect
  set text [open $reports/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $text]]
  close $text
}

set summary [open $reports/eco.rpt w]
puts $summary "hold buffers at pins $added"
puts $summary "nets routed again $changed"
puts $summary "router violations $violations"
close $summary

# The extraction drops the router's patches from the database, so both views are written first.
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
extract eco
report_slack $reports/timing.rpt
