set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set violations {}

# Clock port behind a clock pin, through clock gates and buffers. Nets already traced are remembered,
# since thousands of flops share a few gated nets.
array set root_of {}
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} {
    return $root_of($name)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input [$inst findITerm CLK]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set input [$inst findITerm A]
      } else {
        break
      }
      if {[$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set root_of($name) $root
  return $root
}

# scan flops by clock, and flops that cannot shift
set chains_of {}
foreach pair $::env(SCAN_CHAIN_CLOCKS) {
  lassign [split $pair :] clock count
  dict set chains_of $clock $count
  set flops($clock) {}
}
set flop_count 0
set kept 0
set spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match $::env(SPARE_CELLS) $name]} {
    incr spares
    continue
  }
  incr flop_count
  if {![string match SDF* $master]} {
    if {[string match $::env(ASYNC_STAGES) $name]} {
      incr kept
    } else {
      lappend violations "$name ($master) has no scan input"
    }
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chains_of $clock]} {
    lappend violations "$name is clocked from '$clock', which has no chain"
    continue
  }
  set box [$inst getBBox]
  lappend flops($clock) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Flops in order along a serpentine: bands two rows tall, east and west by turns.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine {flops north} {
  global band
  set keyed {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Each clock's flops are cut into strips of equal count from west to east, one chain a strip. A chain
# runs north through the west half of its strip and back south through the east half, so that both of
# its ends lie near the scan ports on the south edge.
set chains {}
dict for {clock count} $chains_of {
  set sorted [lsort -integer -index 0 $flops($clock)]
  set total [llength $sorted]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set middle [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$middle - 1}]] 1] \
      [serpentine [lrange $members $middle end] 0]]
    lappend chains [list $clock [lmap flop $order {lindex $flop 2}]]
  }
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a port.
proc first_stage {inst} {
  string match $::env(SYNC_FIRST_STAGES) [string map {\\ ""} [$inst getName]]
}
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {[first_stage [lindex $members end]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    if {[first_stage [lindex $members end]]} {
      lappend violations "chain $index ends on synchronizer stage [[lindex $members end] getName]"
    }
    lset chains $index [list $clock $members]
  }
  incr index
}

# Input buffer of a chain head, at its port on the south edge. The port has no load before the
# stitch, so the buffer is made here rather than by the port buffering of placement.
proc port_input_net {index} {
  global block
  set port [$block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] scan_in_buffer_$index]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block scan_in_$index]
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return $net
}
proc port_output_pin {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set pin $port
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
  }
  return $pin
}

# stitch: each scan input reads the output of the flop before it
set index 0
set old_nets {}
foreach chain $chains {
  lassign $chain clock members
  set previous [port_input_net $index]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_output"]
    }
    set previous [$output getNet]
  }
  set tail [port_output_pin $index]
  if {[$tail getNet] ne "NULL"} {
    lappend old_nets [$tail getNet]
    $tail disconnect
  }
  $tail connect $previous
  incr index
}

# the ties that held the scan outputs low
foreach net [lsort -unique $old_nets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# buffers for the chain ends and the scan enable tree, then legal places for them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

# chain report, read back by the flush test
set report [open $::env(REPORTS)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %-44s %s" chain clock flops first last]
set index 0
set lengths {}
set on_chains 0
foreach chain $chains {
  lassign $chain clock members
  puts $report [format "%-6d %-9s %6d  %-44s %s" $index $clock [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  dict lappend lengths $clock [llength $members]
  incr on_chains [llength $members]
  incr index
}
dict for {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    lappend violations "$clock chains differ in length: $counts"
  }
}
if {$on_chains + $kept != $flop_count} {
  lappend violations "[expr {$flop_count - $on_chains - $kept}] flops are on no chain"
}
puts $report "flops $flop_count, on chains $on_chains, kept off $kept (asynchronous synchronizer stages), spare flops left out $spares"
foreach line [lrange $violations 0 99] {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report
if {[llength $violations]} {
  error "[llength $violations] scan violations, see scan_chains.rpt"
}

estimate_parasitics -placement
report_worst_slack -max > $::env(REPORTS)/slack.rpt
report_tns >> $::env(REPORTS)/slack.rpt
report_worst_slack -min >> $::env(REPORTS)/slack.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
