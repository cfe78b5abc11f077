set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS)
set block [ord::get_db_block]

if {$::env(PLACE_STEP) eq "global"} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

  # The channel reservations and the unit fences steer global placement only. The legalizer treats partial
  # blockages as full ones and pushes cells of no fence out of the fences, so both go before buffers come.
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }

  # endpoints that no constraint reaches, registers that no clock reaches, and loops
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $reports/check_setup.rpt
  set gaps 0
  set text [open $reports/check_setup.rpt]
  while {[gets $text line] >= 0} {
    if {[regexp {^\s*Warning:\D*(\d+)} $line -> count]} {
      incr gaps $count
    }
  }
  close $text
  set report [open $reports/setup.rpt w]
  puts $report "violations $gaps"
  close $report
} else {
  estimate_parasitics -placement
  buffer_ports
  repair_design
  set with_spares [expr {[info exists ::env(SPARE_GROUP)] && $::env(SPARE_GROUP) ne ""}]
  if {$with_spares} {
    source [file join [file dirname [info script]] spares.tcl]
  }
  detailed_placement
  if {$with_spares} {
    source [file join [file dirname [info script]] spares_fixed.tcl]
  }
  check_placement -verbose
  optimize_mirroring
}

# Every supply pin on its net, and each net one connected grid. Before legalization the cells stand off
# the rails, so only the grid itself is checked there.
global_connect
set scope [expr {$::env(PLACE_STEP) eq "global" ? "-floorplanning" : ""}]
set violations {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend violations "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {[catch {check_power_grid -net $net {*}$scope -error_file $reports/$net.grid.rpt} message]} {
    lappend violations "$net grid: $message"
  }
}
set report [open $reports/supply.rpt w]
foreach line [lrange $violations 0 99] {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report

estimate_parasitics -placement
report_worst_slack -max > $reports/slack.rpt
report_tns >> $reports/slack.rpt
report_design_area >> $reports/slack.rpt

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
