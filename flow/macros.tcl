set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# macros of one kind, in the order of the first index in their path
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern $name]} {
      regexp {\[(\d+)\]} $name -> index
      lappend found [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set counter_banks [find_macros fakeregfile_128x64 $::env(COUNTER_BANKS)]
set policer_banks [find_macros fakeregfile_128x64 $::env(POLICER_BANKS)]
set line_rams [find_macros fakeregfile_32x46 $::env(LINE_RAMS)]
foreach {kind list expected} [list counter $counter_banks 8 policer $policer_banks 8 "delay line" $line_rams 6] {
  if {[llength $list] != $expected} {
    error "found [llength $list] $kind macros, expected $expected"
  }
}

set bank_master [$db findMaster fakeregfile_128x64]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set line_master [$db findMaster fakeregfile_32x46]
set line_width [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]

# a pair's channel holds two halos and the hold buffers of both macros' inputs
proc timed_inputs {master} {
  set count 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT" && ![string match wmask* [$term getName]]
        && ![string match *clk* [$term getName]]} {
      incr count
    }
  }
  return $count
}
set buffer [$db findMaster $::env(HOLD_BUFFER)]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
set halo $::env(MACRO_HALO)
foreach {kind master height} [list bank $bank_master $bank_height line $line_master $line_height] {
  set room [expr {2 * [timed_inputs $master] * $::env(HOLD_BUFFERS_PER_PIN) * $buffer_area / ($::env(CHANNEL_FILL) / 100.0)}]
  set least_channel($kind) [expr {2 * $halo + $room / $height}]
}

# engine ring from the engines' own area, flops counted as scan flops
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set engine_area 0.0
foreach inst [$block getInsts] {
  if {![string match $::env(ENGINE_CELLS) [string map {\\ ""} [$inst getName]]]} continue
  set master [$inst getMaster]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7.*)$} [$master getName] -> base suffix] && [dict exists $twins $base]} {
    set master [$db findMaster [dict get $twins $base]$suffix]
  }
  set engine_area [expr {$engine_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set engine_width [expr {ceil($engine_area / ($::env(ENGINE_UTILIZATION) / 100.0) / $core_height / $site_width) * $site_width}]

# output registers in a strip of at least 14 um east of the delay line
set line_pair [expr {2 * $line_width + $least_channel(line)}]
set egress_width [expr {max($::env(EGRESS_WIDTH), $line_pair + 14.0 + $halo)}]
set ingress_width $::env(INGRESS_WIDTH)
set cluster_width [expr {($core_right - $core_left - $ingress_width - $engine_width - $egress_width) / 2}]
set bank_channel [expr {($cluster_width - 4 * $bank_width) / 2}]
if {$bank_channel < $least_channel(bank)} {
  error [format "bank channel %.2f um is under the %.2f um that hold buffers need" $bank_channel $least_channel(bank)]
}

set counter_left [expr {$core_left + $ingress_width}]
set engine_left [expr {$counter_left + $cluster_width}]
set policer_left [expr {$engine_left + $engine_width}]
set egress_left [expr {$policer_left + $cluster_width}]

# place_macro moves a macro by up to half a track to put its pins on tracks, so the rows at the core edges
# are asked for half a track inside the core
set pin_layer [[lindex [[lindex [[lindex [$bank_master getMTerms] 0] getMPins] 0] getGeometry] 0] getTechLayer]
set track [expr {double([$pin_layer getPitch]) / $dbu}]

# banks in rows against the north and south edges, each row two face-to-face pairs
# The pins lie on the macro's west edge, so the west macro of a pair is mirrored to face the channel, and the
# south row is flipped so that bit 0 of every bank lies nearest the middle band.
proc place_cluster {banks left width channel height} {
  global core_bottom core_top track
  foreach inst $banks index {0 1 2 3 4 5 6 7} {
    set column [expr {$index % 4}]
    set x [expr {$left + $column * $width + ($column >= 1) * $channel + ($column >= 3) * $channel}]
    if {$index < 4} {
      set y [expr {$core_top - $height - $track / 2}]
      set orient [lindex {MY R0 MY R0} $column]
    } else {
      set y [expr {$core_bottom + $track / 2}]
      set orient [lindex {R180 MX R180 MX} $column]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  }
}
place_cluster $counter_banks $counter_left $bank_width $bank_channel $bank_height
place_cluster $policer_banks $policer_left $bank_width $bank_channel $bank_height

# delay line as three face-to-face pairs stacked at mid height
set line_channel [expr {$least_channel(line)}]
set line_left $egress_left
set stack_height [expr {3 * $line_height + 4 * $halo}]
set line_bottom [expr {$core_bottom + ($core_height - $stack_height) / 2}]
foreach {west east} $line_rams pair {0 1 2} {
  set y [expr {$line_bottom + $pair * ($line_height + 2 * $halo)}]
  place_macro -macro_name [$west getName] -location [list $line_left $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$line_left + $line_width + $line_channel}] $y] -orientation R0
}

foreach inst [concat $counter_banks $policer_banks $line_rams] {
  $inst setPlacementStatus FIRM
}

# Each channel is held below the placement density by the area of its hold buffers, so that the buffers
# that hold repair adds later find room next to the pins. The taps at the ends of its rows stay outside.
set tap_width [[$db findMaster $::env(TAP_CELL)] getWidth]
proc reserve_channel {west east} {
  global dbu halo buffer_area tap_width
  set left [expr {[[$west getBBox] xMax] + round($halo * $dbu) + $tap_width}]
  set right [expr {[[$east getBBox] xMin] - round($halo * $dbu) - $tap_width}]
  set bottom [[$west getBBox] yMin]
  set top [[$west getBBox] yMax]
  set area [expr {double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
  set buffers [expr {2 * [timed_inputs [$west getMaster]] * $::env(HOLD_BUFFERS_PER_PIN) * $buffer_area}]
  set density [expr {max(0.0, 100.0 * $::env(PLACE_DENSITY) * (1.0 - $buffers / $area))}]
  set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
  $blockage setMaxDensity $density
  return $density
}
set channel_density {}
foreach {west east} [concat $counter_banks $policer_banks $line_rams] {
  lappend channel_density [format %.0f [reserve_channel $west $east]]
}

# The ingress, control and ring node are fenced to the west strip and the egress to the strip east of the
# delay line, so that the port registers stand at their pins. The engines are not fenced, because a fence
# for each engine lengthened the control's broadcast to all of them.
proc fence {name boxes insts} {
  global dbu
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
  }
  foreach inst $insts {
    $region addInst $inst
  }
}
proc cells_of {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
set line_right [expr {$line_left + 2 * $line_width + $line_channel + $halo}]
fence ingress [list [list $core_left $core_bottom $counter_left $core_top]] [cells_of $::env(INGRESS_CELLS)]
fence egress [list [list $line_right $core_bottom $core_right $core_top]] [cells_of $::env(EGRESS_CELLS)]

# macro legality
set grid [[$db getTech] getManufacturingGrid]
set violations {}
set macros [concat $counter_banks $policer_banks $line_rams]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend violations "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend violations "$name is off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend violations "$name is not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend violations "$name overlaps [$other getName]"
    }
  }
}

set report [open $::env(REPORTS)/macros.rpt w]
puts $report [format "%-12s %8s %8s" region left width]
foreach {region left width} [list ingress $core_left $ingress_width counter $counter_left $cluster_width \
    engines $engine_left $engine_width policer $policer_left $cluster_width egress $egress_left $egress_width] {
  puts $report [format "%-12s %8.2f %8.2f" $region $left $width]
}
puts $report [format "engine area %.1f um2, bank channel %.2f um (least %.2f), line channel %.2f um" \
  $engine_area $bank_channel $least_channel(bank) $line_channel]
puts $report "channel densities (%): $channel_density"
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-48s %-5s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
