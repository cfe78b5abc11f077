set design $::env(DESIGN)
set views $::env(VIEWS)
set reports $::env(REPORTS)
set part $::env(CHECK_PART)
set violations {}
set figures {}

proc compare {what expected found} {
  upvar violations violations
  set missing [lmap name $expected {if {$name in $found} continue; set name}]
  set extra [lmap name $found {if {$name in $expected} continue; set name}]
  if {[llength $missing]} {
    lappend violations "$what misses [llength $missing] of the netlist's pins: [join [lrange [lsort -dictionary $missing] 0 9]]"
  }
  if {[llength $extra]} {
    lappend violations "$what has [llength $extra] pins that the netlist lacks: [join [lrange [lsort -dictionary $extra] 0 9]]"
  }
}

# ports of the netlist, one name a bit
set ports {}
set bits {}
set netlist [open $views/$design.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> direction range high low name]} {
    lappend ports [list $direction $range $name]
    if {$range eq ""} {
      lappend bits $name
    } else {
      for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
        lappend bits "$name\[$index\]"
      }
    }
  } elseif {[regexp {^\s*(wire|assign|endmodule)\M} $line]} {
    break
  }
}
close $netlist
if {![llength $bits]} {
  error "check_views: no ports in $views/$design.v"
}

if {$part eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef [lindex $::env(CELL_LEFS) 0]
  read_lef $::env(CHECK_LEF)
  define_corners {*}$::env(VIEW_CORNERS)
  foreach corner $::env(VIEW_CORNERS) {
    read_liberty -corner $corner $views/${design}_$corner.lib
  }

  # a top with one instance of the block, its ports wired straight through
  set top [open $reports/top.v w]
  puts $top "module views_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $top "  $direction $range $name;"
  }
  puts $top "  $design u_block ([join [lmap port $ports {set name [lindex $port 2]; string cat .$name ($name)}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $reports/top.v
  link_design views_top

  # pins of the abstract and of each timing model against the netlist
  set master [[ord::get_db] findMaster $design]
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      lappend signals [$mterm getName]
    }
  }
  compare "the LEF" $bits $signals
  foreach supply [list $::env(POWER_NET) $::env(GROUND_NET)] {
    if {$supply ni $supplies} {
      lappend violations "the LEF has no supply pin $supply"
    }
  }
  foreach corner $::env(VIEW_CORNERS) {
    set names [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]
    set pins [lmap name $names {if {[lsearch -glob $names "$name\\\[*"] >= 0} continue; set name}]
    compare "the $corner model" $bits $pins
  }

  # outline of the abstract against the final layout
  set def [open $::env(FINAL_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
      break
    }
  }
  close $def
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  if {[$master getWidth] != $x1 - $x0 || [$master getHeight] != $y1 - $y0} {
    lappend violations "the LEF is [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um,\
      the final layout [expr {($x1 - $x0) / double($units)}] x [expr {($y1 - $y0) / double($units)}] um"
  }

  # every pin shape of the abstract, with its layer and centre, against the pin order
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %s %.3f %.3f" [$mterm getName] [[$box getTechLayer] getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
      }
    }
  }
  set order {}
  set table [open $views/$design.pins]
  while {[gets $table line] >= 0} {
    if {[string index $line 0] eq "#" || [lindex $line 0] eq "pin"} {
      continue
    }
    lassign $line name direction edge layer x y
    lappend order [format "%s %s %.3f %.3f" $name $layer $x $y]
  }
  close $table
  foreach {what from to} [list "the pin order lacks" $shapes $order "the LEF lacks" $order $shapes] {
    set missing [lmap shape $from {if {$shape in $to} continue; set shape}]
    if {[llength $missing]} {
      lappend violations "$what [llength $missing] pin shapes: [join [lrange $missing 0 4] {, }]"
    }
  }

  lappend figures "[llength $signals] signal and [llength $supplies] supply pins, [llength $shapes] pin shapes"

  # Access to every pin from a top in which the block lies on the track grid. 8.64 um is a multiple
  # of every routing pitch and of the row height.
  set step 8.64
  set width [expr {[$master getWidth] / double($units) + 2 * $step}]
  set height [expr {[$master getHeight] / double($units) + 2 * $step}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $step $step [expr {$width - $step}] [expr {$height - $step}]] \
    -site $::env(SITE)
  source $::env(TRACKS_FILE)
  set block_inst [[ord::get_db_block] findInst u_block]
  $block_inst setLocation [expr {round($step * $units)}] [expr {round($step * $units)}]
  $block_inst setPlacementStatus FIRM
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  place_pins -hor_layers $::env(MIN_PIN_LAYER) -ver_layers M5
  if {[catch {pin_access} message]} {
    lappend violations "pin access: $message"
  }
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $views/$design.v
  link_design $design

  # every instance on a cell of the kit or a register file
  set unbound 0
  foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
      incr unbound
    }
  }
  if {$unbound} {
    lappend violations "$unbound instances have no Liberty cell"
  }

  # The view must stand alone in plain commands, so nothing else is sourced, and every message of the
  # reader is a fault. The timer's report stream carries its messages, and the reader's own errors are
  # caught.
  set view [open $::env(CHECK_SDC)]
  set lines [split [read $view] "\n"]
  close $view
  foreach line $lines {
    if {[regexp {^\s*(source|include|set|if|foreach|for|while|proc|eval)\s} $line]} {
      lappend violations "the view is not plain SDC: $line"
    }
  }
  set ::sdc_error ""
  set failed [with_output_to_variable messages [list catch [list read_sdc $::env(CHECK_SDC)] ::sdc_error]]
  if {$failed} {
    lappend violations "read_sdc stops: $::sdc_error"
  }
  foreach message [lsort -unique [split [string trim $messages] "\n"]] {
    if {$message ne ""} {
      lappend violations "read_sdc: $message"
    }
  }
  read_spef $::env(CHECK_SPEF)

  # Parasitics on every net with a driver and a load. An output on no net or on a net without a load
  # (an unused macro or adder output) has no wire to extract.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set drivers 0
  set partial 0
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated} $text -> drivers partial]} {
    lappend violations "no parasitic annotation report"
  }
  set loaded 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
      }
    }
  }
  if {$loaded || $partial} {
    lappend violations "nets with a load but no full parasitics: [expr {$loaded + $partial}]"
  }
  lappend figures "$drivers outputs without parasitics, [expr {$drivers - $loaded}] of them unloaded"

  # port delays as the view resolves them
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay -clock (\S+) -(max|min) (\S+) \[get_ports (\{[^\}]*\}|\S+)\]$} $line \
        -> direction clock side delay ports]} {
      lappend figures [format "%s delay %s %s %7.1f ps: %s" $direction $clock $side $delay [string trim $ports "{}"]]
    }
  }

  lappend figures [format "setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}

set report [open $reports/$part.rpt w]
foreach line [concat $figures $violations] {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report
if {[llength $violations]} {
  error "check_views: [llength $violations] faults in the $part views, see $reports/$part.rpt"
}
