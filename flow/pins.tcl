set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# pin layers by direction, from MIN_PIN_LAYER to the top signal layer
set low [[$tech findLayer $::env(MIN_PIN_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < $low || [$layer getRoutingLevel] > $high} continue
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lappend horizontal [$layer getName]
  } else {
    lappend vertical [$layer getName]
  }
}

# A grade that keeps another layout's abstract takes its signal pins, rectangle for rectangle, from that
# abstract (PIN_LEF), so that its ports, pins and pin order stay those of the other layout whatever its
# netlist. The abstract's origin is the die's.
proc copy_pins {lef} {
  global block tech dbu
  set text [open $lef]
  set name ""
  set copied 0
  while {[gets $text line] >= 0} {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set rects {}
      set supply 0
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {USE (POWER|GROUND)} $line]} {
      set supply 1
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
      lappend rects [list $layer $x1 $y1 $x2 $y2]
    } elseif {$line eq "  END $name"} {
      if {!$supply} {
        if {[llength $rects] != 1} {
          error "pin $name of $lef is not one rectangle"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "pin $name of $lef is no port of this netlist"
        }
        lassign [lindex $rects 0] layer x1 y1 x2 y2
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap um [list $x1 $y1 $x2 $y2] {expr {round($um * $dbu)}}]
        $bpin setPlacementStatus FIRM
        incr copied
      }
      set name ""
    }
  }
  close $text
  puts "pins copied from $lef: $copied"
}

# The context buses are spread over the core height in bit order from south to north, so that the parser
# and the next stage abut in a fixed order.
proc spread_pins {names edge layer from to} {
  global die_width die_height
  set step [expr {($to - $from) / [llength $names]}]
  set place [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  {set location [list 0 $place]}
      east  {set location [list $die_width $place]}
      north {set location [list $place $die_height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set place [expr {$place + $step}]
  }
}
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# The block's own pins: context buses west and east, timestamp north, the rest south.
proc place_own_pins {} {
  global die_width core_left core_bottom core_top horizontal vertical
  spread_pins [concat in_valid in_start [bus in_data 256]] west [lindex $horizontal 0] $core_bottom $core_top
  spread_pins [concat out_valid out_start [bus out_data 256]] east [lindex $horizontal 0] $core_bottom $core_top

  # timestamp over the ingress, where its registers stand
  spread_pins [bus ts_value 32] north [lindex $vertical 0] $core_left [expr {$core_left + $::env(INGRESS_WIDTH)}]

  # clock root at the south middle, on the top signal layer
  place_pin -pin_name core_clk -layer [lindex $vertical end] -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary

  # register ring, resets and scan on the south edge, the ring in the west half
  set middle [expr {$die_width / 2}]
  set_io_pin_constraint -region bottom:0-[expr {$middle - 2}] \
    -pin_names [concat ring_clk ring_rst_n ring_in_valid ring_out_valid [bus ring_in_data 32] [bus ring_out_data 32]]
  set_io_pin_constraint -region bottom:[expr {$middle - 12}]-[expr {$middle + 12}] -pin_names core_rst_n
  set_io_pin_constraint -region bottom:[expr {$middle + 2}]-$die_width \
    -pin_names [concat scan_en scan_mode [bus scan_in 9] [bus scan_out 9]]
  place_pins -hor_layers $horizontal -ver_layers $vertical
}

if {[info exists ::env(PIN_LEF)] && $::env(PIN_LEF) ne ""} {
  copy_pins $::env(PIN_LEF)
} else {
  place_own_pins
}

# every port placed
set violations {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend violations "[$bterm getName] is not placed"
  }
}
set report [open $::env(REPORTS)/pins.rpt w]
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
