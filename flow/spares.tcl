# Spare cell groups for changes in metal alone, made on the globally placed layout just before
# legalization. Sourced by the detailed placement step when SPARE_GROUP is set.

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set halo $::env(MACRO_HALO)

# macro boxes by kind, and the keep-outs around all of them
proc macro_span {pattern} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    if {$span eq {}} {
      set span $edges
    } else {
      set span [list [expr {min([lindex $span 0], [lindex $edges 0])}] [expr {min([lindex $span 1], [lindex $edges 1])}] \
        [expr {max([lindex $span 2], [lindex $edges 2])}] [expr {max([lindex $span 3], [lindex $edges 3])}]]
    }
  }
  if {$span eq {}} {
    error "spares: no macro matches $pattern"
  }
  return $span
}
set counter [macro_span $::env(COUNTER_BANKS)]
set policer [macro_span $::env(POLICER_BANKS)]
set line [macro_span $::env(LINE_RAMS)]

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {double([$box xMin]) / $dbu - $halo}] [expr {double([$box yMin]) / $dbu - $halo}] \
    [expr {double([$box xMax]) / $dbu + $halo}] [expr {double([$box yMax]) / $dbu + $halo}]]
}

# Regions from west to east, with the grid pitch and the reach that each is held to. The clusters hold
# the bank channels too, where engine registers lie beside the macros' pins. Below and above the delay
# line the engines' registers spread as in the ring, so that area has the ring's grid.
lassign $::env(SPARE_RING_PITCH) ring_x ring_y
lassign $::env(SPARE_BAND_PITCH) band_x band_y
set strip_y $::env(SPARE_STRIP_PITCH)
set regions [list \
  [list ingress $core_left $core_bottom [expr {[lindex $counter 0] - $halo}] $core_top 0 $strip_y 12] \
  [list counter_cluster [lindex $counter 0] $core_bottom [lindex $counter 2] $core_top $band_x $band_y 25] \
  [list engine_ring [expr {[lindex $counter 2] + $halo}] $core_bottom [expr {[lindex $policer 0] - $halo}] $core_top $ring_x $ring_y 12] \
  [list policer_cluster [lindex $policer 0] $core_bottom [lindex $policer 2] $core_top $band_x $band_y 25] \
  [list delay_line [expr {[lindex $policer 2] + $halo}] $core_bottom [expr {[lindex $line 2] + $halo}] $core_top $ring_x $ring_y 12] \
  [list egress [expr {[lindex $line 2] + $halo}] $core_bottom $core_right $core_top 0 $strip_y 12]]

# The reach is judged on boxes that tile the core, halo strips included, so that no register goes
# unjudged.
set reach_edges [list $core_left [lindex $counter 0] [lindex $counter 2] [lindex $policer 0] [lindex $policer 2] \
  [expr {[lindex $line 2] + $halo}] $core_right]

# the group's cells in two rows of about equal length
set group {}
foreach entry $::env(SPARE_GROUP) {
  lassign [split $entry :] name count
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group [list $master $index]
  }
}
set group_width 0.0
foreach cell $group {
  set group_width [expr {$group_width + double([[lindex $cell 0] getWidth]) / $dbu}]
}
set row_length [expr {ceil($group_width / 2 / $site_width) * $site_width}]
set group_height [expr {2 * $row_height}]

proc overlaps_keepout {left bottom right top} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 1
    }
  }
  return 0
}

# Grid points from the pitch nearest the planned one that divides the region evenly. A group that
# would touch a macro's keep-out slides east or west to the nearest free place within half a pitch,
# and is dropped where there is none.
set points {}
set dropped 0
foreach region $regions {
  lassign $region name left bottom right top pitch_x pitch_y
  set width [expr {$right - $left}]
  set columns [expr {$pitch_x > 0 ? max(1, round($width / $pitch_x)) : 1}]
  set rows [expr {max(1, round(($top - $bottom) / $pitch_y))}]
  set step_x [expr {$width / $columns}]
  set step_y [expr {($top - $bottom) / $rows}]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {$left + ($column + 0.5) * $step_x}]
      set y [expr {$bottom + ($row + 0.5) * $step_y}]
      set y_low [expr {$core_bottom + round(($y - $group_height / 2 - $core_bottom) / $row_height) * $row_height}]
      set placed ""
      for {set shift 0.0} {$shift <= $step_x / 2} {set shift [expr {$shift + $site_width}]} {
        foreach candidate [list [expr {$x - $shift}] [expr {$x + $shift}]] {
          set x_low [expr {$core_left + round(($candidate - $row_length / 2 - $core_left) / $site_width) * $site_width}]
          if {$x_low < $left || $x_low + $row_length > $right} continue
          if {![overlaps_keepout $x_low $y_low [expr {$x_low + $row_length}] [expr {$y_low + $group_height}]]} {
            set placed [list $x_low $y_low]
            break
          }
        }
        if {$placed ne ""} break
      }
      if {$placed eq ""} {
        incr dropped
      } else {
        lappend points [list $name {*}$placed]
      }
    }
  }
}

# cells, each input on the group's low tie, outputs open
set tie_low $::env(SPARE_TIE_LOW)
set spares {}
set number 0
foreach point $points {
  lassign $point region x_low y_low
  set prefix [format spare_g%03d $number]
  incr number
  set net [odb::dbNet_create $block ${prefix}_tie_lo]
  set offset 0.0
  set row 0
  foreach cell $group {
    lassign $cell master index
    set base [string tolower [lindex [split [$master getName] _] 0]]
    set inst [odb::dbInst_create $block $master ${prefix}_${base}_$index]
    set width [expr {double([$master getWidth]) / $dbu}]
    if {$row == 0 && $offset + $width > $row_length + 1e-6} {
      set row 1
      set offset 0.0
    }
    $inst setLocation [expr {round(($x_low + $offset) * $dbu)}] [expr {round(($y_low + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + $width}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [$master getName] eq $tie_low)} {
        $iterm connect $net
      }
    }
    lappend spares [list $inst $prefix $region]
  }
  $net setDoNotTouch 1
}
set spare_places {}
foreach entry $spares {
  set inst [lindex $entry 0]
  dict set spare_places [$inst getName] [$inst getLocation]
}
