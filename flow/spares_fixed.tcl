# Spares after legalization: fixed and untouchable from here on, and listed for the checks on the
# final layout.

set moved_most {}
set cells_of {}
set groups_of {}
set area_of {}
set report_lines {}
set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FW MX FS MXR90 FE}
set table [open $reports/spares.tsv w]
puts $table "instance\tmaster\tgroup\tregion\tx\ty\torient"
foreach entry $spares {
  lassign $entry inst prefix region
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  lassign [dict get $spare_places [$inst getName]] x_start y_start
  set moved [expr {double(abs($x - $x_start) + abs($y - $y_start)) / $dbu}]
  if {![dict exists $moved_most $region] || $moved > [dict get $moved_most $region]} {
    dict set moved_most $region $moved
  }
  dict incr cells_of $region
  dict set groups_of $region $prefix 1
  set master [$inst getMaster]
  dict set area_of $region [expr {([dict exists $area_of $region] ? [dict get $area_of $region] : 0.0) \
    + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" [$inst getName] [$master getName] $prefix $region \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $def_orient [$inst getOrient]]]
}
close $table

set table [open $reports/spare_regions.tsv w]
puts $table "region\tx_low\ty_low\tx_high\ty_high\treach_um"
foreach region $regions left [lrange $reach_edges 0 end-1] right [lrange $reach_edges 1 end] {
  lassign $region name - bottom - top pitch_x pitch_y reach
  puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%g" $name $left $bottom $right $top $reach]
}
close $table

# by region, with the legalizer's largest move of a spare
set violations {}
set report [open $reports/spares.rpt w]
puts $report [format "%-16s %7s %7s %9s %10s" region groups cells "area um2" "moved um"]
set total_cells 0
set total_area 0.0
set total_groups 0
foreach region $regions {
  set name [lindex $region 0]
  if {![dict exists $cells_of $name]} {
    lappend violations "region $name holds no spare group"
    continue
  }
  set groups [dict size [dict get $groups_of $name]]
  puts $report [format "%-16s %7d %7d %9.1f %10.2f" $name $groups [dict get $cells_of $name] [dict get $area_of $name] \
    [dict get $moved_most $name]]
  incr total_groups $groups
  incr total_cells [dict get $cells_of $name]
  set total_area [expr {$total_area + [dict get $area_of $name]}]
  if {[dict get $moved_most $name] > $::env(SPARE_MOVE_LIMIT)} {
    lappend violations "a spare of region $name moved [format %.2f [dict get $moved_most $name]] um in legalization"
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $report [format "%-16s %7d %7d %9.1f" total $total_groups $total_cells $total_area]
puts $report [format "spares are %.2f%% of the cell area (%.1f um2), %d grid points dropped on macro keep-outs" \
  [expr {100.0 * $total_area / $cell_area}] $cell_area $dropped]
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report
