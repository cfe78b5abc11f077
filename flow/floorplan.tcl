set_thread_count $::env(THREADS)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FUNC)

# synthesized area, flops counted as their scan twins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^([A-Za-z0-9]+)(_ASAP7.*)$} $name -> base suffix] && [dict exists $twins $base]} {
    set master [$db findMaster [dict get $twins $base]$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# die twice as wide as tall, core on the row and site grid inside an even margin
foreach lib [$db getLibs] {
  if {[set site [$lib findSite $::env(SITE)]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect $::env(DIE_ASPECT)
set margin $::env(CORE_MARGIN)
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set extra [expr {2 * ($aspect - 1) * $margin}]
  set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
  set core_height [expr {ceil($height / $row_height) * $row_height}]
  set core_width [expr {round(($aspect * ($core_height + 2 * $margin) - 2 * $margin) / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_FILE)

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS)/outline.rpt w]
puts $report [format "cell area (scan flops)  %9.1f um2" $cell_area]
puts $report [format "macro area              %9.1f um2" $macro_area]
puts $report [format "core                    %7.3f x %7.3f um" $core_width $core_height]
puts $report [format "die                     %7.3f x %7.3f um" $die_width $die_height]
puts $report [format "utilization             %9.1f %%" $utilization]
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
