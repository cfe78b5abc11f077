set_thread_count $::env(THREADS)

# scenes: both modes at the slow and the fast corner
define_corners func_slow func_fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner func_slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner func_fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)

# The register files are no sinks of the tree. Their clock pins are taken off before it is built and
# hung on its leaves afterwards, because the builder would otherwise put all 22 on a macro branch of
# their own, with an insertion delay far from that of the registers that they exchange data with.
# A macro port behind a clock gate of its own keeps its pin on the gate, and the gate is taken off.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(MACRO_CLOCK_PINS) {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      lappend macro_pins [list $iterm [$gate_clock getNet] $gate]
      $gate_clock disconnect
    } else {
      lappend macro_pins [list $iterm $net ""]
      $iterm disconnect
    }
  }
}

# Clock wires are priced on the layer that the trunks use.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) {*}$::env(CTS_ARGS)

# Leaf buffers of the tree: those that drive register clock pins, by the net that the tree was built
# on. Leaves behind a clock gate are left out, since its enable would stop the macro's clock.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
              && ![string match $::env(SPARE_CELLS) [string map {\\ ""} [[$iterm getInst] getName]]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set box [$driver getBBox]
  dict lappend leaves [[tree_root $net] getName] \
    [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro clock pin gets a leaf buffer of its own beside it, driven from the net that feeds the
# nearest register leaf, so that it sits at the same depth of the tree as the registers. A macro clock
# pin loads its buffer as much as about forty register clock pins, so the two pins of a macro are not
# shared on one buffer. A gated port's gate goes between a buffer and the pin instead, sized up to drive
# the pin alone, and the two gates of a macro share one buffer. Hung on the tree itself, a gate's clock
# input would load a leaf net seven times as much as a buffer, and slow the registers on it.
set macro_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set hung {}
set shared {}
set created 0
foreach entry $macro_pins {
  lassign $entry iterm net gate
  set name [$net getName]
  if {![dict exists $leaves $name]} {
    error "no register leaf of the tree on $name for [[$iterm getInst] getName]"
  }
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach leaf [dict get $leaves $name] {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $driver
      set best $distance
    }
  }
  set macro [[$iterm getInst] getName]
  if {$gate ne "" && [dict exists $shared $macro]} {
    set buffer [dict get $shared $macro]
    set leaf_net [[$buffer findITerm Y] getNet]
  } else {
    set buffer [odb::dbInst_create $block $macro_master macro_clock_buffer_$created]
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    set leaf_net [odb::dbNet_create $block macro_clock_$created]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr created
    if {$gate ne ""} {
      dict set shared $macro $buffer
    }
  }
  if {$gate ne ""} {
    $gate swapMaster $gate_master
    [$gate findITerm CLK] connect $leaf_net
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  } else {
    $iterm connect $leaf_net
  }
  lappend hung [list $iterm $buffer [$nearest getName] [expr {double($best) / $dbu}]]
}
detailed_placement

# Port budgets count from the tree's mean arrival, so the constraints are read again over the tree.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement

# Clock arrival of a pin in ps, midway between early and late, as the clock check takes it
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
proc mean_arrival {scene} {
  global registers
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin $scene]}]
  }
  expr {$total / [llength $registers]}
}

# A macro buffer that comes out later than the registers' mean is moved up the tree, a level a round.
# The macro inputs need 50 ps of hold, so every picosecond of late macro clock costs hold buffers.
foreach scene $::env(MACRO_CLOCK_SCENES) {
  dict set means $scene [mean_arrival $scene]
}
set buffer_pins {}
foreach entry $hung {
  lassign $entry iterm buffer
  dict lappend buffer_pins $buffer [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
for {set round 1} {$round <= $::env(MACRO_CLOCK_ROUNDS)} {incr round} {
  set raised 0
  dict for {buffer pins} $buffer_pins {
    set late 0
    foreach pin $pins {
      foreach scene $::env(MACRO_CLOCK_SCENES) {
        if {[arrival $pin $scene] - [dict get $means $scene] > $::env(MACRO_CLOCK_LATE)} {
          set late 1
        }
      }
    }
    if {!$late} continue
    set input [$buffer findITerm A]
    set upper ""
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
      }
    }
    if {$upper eq "" || [llength [$upper getBTerms]]} continue
    $input disconnect
    $input connect $upper
    incr raised
  }
  puts "round $round: $raised macro clock buffers moved up one level"
  estimate_parasitics -placement
}

# setup first, then hold in every scene
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# slack by scene
estimate_parasitics -placement
set summary [open $reports/timing.rpt w]
puts $summary [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set handle [sta::find_scene $scene]
  puts $summary [format "%-12s %10.1f %12.1f %10.1f %12.1f" $scene \
    [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
    [expr {1e12 * [sta::worst_slack_scene $handle min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
}
close $summary

# tree latency and skew
report_clock_latency > $reports/clock_latency.rpt
report_clock_skew > $reports/clock_skew.rpt
report_clock_skew -hold >> $reports/clock_skew.rpt
report_cts -out_file $reports/cts.rpt

# Port registers must stay within the clock check's window of the registers' mean arrival, and the
# macro pins near it.
set port_registers [get_pins -of_objects [concat \
  [get_fanout -from [get_ports {in_valid in_start in_data[*] ts_value[*]}] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {out_valid out_start out_data[*]}] -flat -startpoints_only -only_cells]] -filter "is_register_clock == 1"]
set clocks [open $reports/clock_arrival.rpt w]
foreach scene {func_slow func_fast} {
  set mean [mean_arrival $scene]
  set offsets {}
  foreach pin $port_registers {
    lappend offsets [list [expr {[arrival $pin $scene] - $mean}] [get_full_name $pin]]
  }
  set offsets [lsort -real -index 0 $offsets]
  puts $clocks [format "%s: core_clk mean register arrival %.1f ps over %d registers" $scene $mean [llength $registers]]
  puts $clocks [format "  port registers (%d) from %+.1f ps (%s) to %+.1f ps (%s)" [llength $offsets] \
    {*}[lindex $offsets 0] {*}[lindex $offsets end]]
  foreach entry $hung {
    lassign $entry iterm buffer leaf distance
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set driver [[$buffer findITerm A] getNet]
    puts $clocks [format "  %-50s %-22s from %-30s %5.1f um %+6.1f ps" [get_full_name $pin] [$buffer getName] \
      [$driver getName] $distance [expr {[arrival $pin $scene] - $mean}]]
  }
}
close $clocks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
