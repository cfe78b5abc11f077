set_thread_count $::env(THREADS)

# functional mode at the slow and the fast corner
define_corners func_slow func_fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner func_slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner func_fast $lib
}
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set reports $::env(REPORTS)
set violations {}

# Filler in every gap of every row, down to a single site, and supplies on the new cells. Only plain
# fillers go in after routing, since decap cells carry metal that can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]} {
  lappend violations "placement: $message"
}

# Every row must be filled from end to end, taps kept, for the layout deck. The rows are cut around the
# macros, so several rows can share one height.
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y list} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span start end
    if {[llength $merged] && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged $span
    }
  }
  dict set spans $y $merged
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $spans [$box yMin]]} {
    foreach span [dict get $spans [$box yMin]] {
      if {[lindex $span 0] <= [$box xMin] && [lindex $span 1] >= [$box xMax]} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    incr gaps
    if {$gaps <= 20} {
      lappend violations "row [$row getName] is not filled"
    }
  }
}
if {$gaps} {
  lappend violations "$gaps rows not filled"
}

# supplies, wiring and the router's own rule check on the finished layout
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend violations "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {[catch {check_power_grid -net $net -error_file $reports/$net.grid.rpt} message]} {
    lappend violations "$net grid: $message"
  }
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set text [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type} [read $text]]
close $text
if {$antennas} {
  lappend violations "$antennas antenna violations"
}
if {$markers} {
  lappend violations "$markers router rule violations"
}

set report [open $reports/finish.rpt w]
puts $report "antenna violations $antennas"
puts $report "router rule violations $markers"
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report

# layout for sign-off, and the netlist without the cells that have no function
write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

# Extracted timing of the finished layout, with the figures that the clock check judges: register
# clock slew, whose limit holds at the typical corner and which is taken here at the slow one as a
# bound, and the port registers' offset from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $reports/final.spef
set scenes {func_slow func_fast}
foreach scene $scenes {
  read_spef -corner $scene $reports/final.spef
}

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers $pin
  }
}
set port_registers [get_pins -of_objects [concat \
  [get_fanout -from [get_ports {in_valid in_start in_data[*] ts_value[*]}] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {out_valid out_start out_data[*]}] -flat -startpoints_only -only_cells]] -filter "is_register_clock == 1"]

set slew 0.0
foreach pin $registers {
  set slew [expr {max($slew, [get_property $pin slew_max])}]
}
set summary [open $reports/timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s %12s %16s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS" "port registers"]
foreach scene $scenes {
  set handle [sta::find_scene $scene]
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin $scene]}]
  }
  set mean [expr {$total / [llength $registers]}]
  set offsets [lmap pin $port_registers {expr {[arrival $pin $scene] - $mean}}]
  puts $summary [format "%-10s %10.1f %12.1f %10.1f %12.1f %+6.1f %+6.1f ps" $scene \
    [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
    [expr {1e12 * [sta::worst_slack_scene $handle min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
puts $summary [format "register clock slew at most %.1f ps" $slew]
close $summary
