set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries, cells before macros
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(LEF_FILES)
flow_source $::env(RC_FILE)

# registers as written, for the register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Logic is optimised across the modules and then grouped back into them, so that every cell of the flat
# netlist carries the path of its unit, which the floorplan and the path groups go by.
set_keep_hierarchy -all -across

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# Clock gates stay as instantiated, also where an enable is constant. They are found by the cell name
# inside ppe_clock_gate, because a query on the library cell warns on every register.
set gates [get_cells -quiet -hierarchical u_cell]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

report_results > $out/results.rpt
report_estimate > $out/estimate.rpt
report_cell_usage -flat > $out/usage.rpt
write_netlist -flat -paths $out/$::env(DESIGN).v

# cell counts by kind and threshold
set counts [dict create cells 0 macros 0 logic 0 sequential 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set usage [open $out/usage.rpt]
while {[gets $usage line] >= 0} {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} continue
  lassign $line count area cell
  if {$cell in $::env(MACROS)} {
    dict incr counts macros $count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> tag]} continue
  dict incr counts cells $count
  dict incr counts [dict get {R RVT L LVT SL SLVT} $tag] $count
  set cell_area [expr {$cell_area + $area}]
  if {[string match ICG* $cell]} {
    dict incr counts clock_gates $count
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
    dict incr counts sequential $count
  } else {
    dict incr counts logic $count
  }
}
close $usage

if {[dict get $counts clock_gates] != [llength $gates]} {
  error "[llength $gates] clock gates in the source, [dict get $counts clock_gates] in the netlist"
}

set cells [dict get $counts cells]
set report [open $out/cells.rpt w]
puts $report [format "%-20s %9d" "standard cells" $cells]
puts $report [format "%-20s %9d" "  logic" [dict get $counts logic]]
puts $report [format "%-20s %9d" "  flops and latches" [dict get $counts sequential]]
puts $report [format "%-20s %9d" "  clock gates" [dict get $counts clock_gates]]
puts $report [format "%-20s %9d" "macros" [dict get $counts macros]]
foreach vt {RVT LVT SLVT} {
  puts $report [format "%-20s %9.1f %%" "$vt share" [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $report [format "%-20s %9.1f" "cell area (um2)" $cell_area]
puts $report [format "%-20s %9.1f" "macro area (um2)" $macro_area]
close $report
