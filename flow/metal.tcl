set_thread_count $::env(THREADS)

# functional mode at the slow and the fast corner
define_corners func_slow func_fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner func_slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner func_fast $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set step $::env(METAL_STEP)

# every cell of release 2.2, fill included, with its master, place and orientation
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

proc pin {name pin_name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal: the patch names cell $name, which the layout does not have"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: the patch names pin $name/$pin_name, which the layout does not have"
  }
  return $iterm
}

# The patch may only add nets and move pins. A pin may move only on a spare, or on the D pin of a
# register whose function changes; any other edit would need a new, moved or resized cell.
set text [open $::env(METAL_PATCH)]
set edits {}
foreach line [split [read $text] "\n"] {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend edits $line
}
close $text
set touched {}
set spares_taken {}
foreach line $edits {
  lassign $line kind first second third
  switch $kind {
    net {}
    disconnect - connect {
      set iterm [pin $first $second]
      if {[string match $::env(SPARE_CELLS) $first]} {
        dict set spares_taken $first 1
      } elseif {$second ne "D" || ![[[$iterm getInst] getMaster] isSequential]} {
        error "metal: the patch moves $first/$second, which is neither a spare's pin nor a register's D pin"
      }
      if {$kind eq "disconnect" && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
      if {$kind eq "connect"} {
        dict set touched $third 1
      }
    }
    default {
      error "metal: a change in metal cannot $kind ($line)"
    }
  }
}

# Spares and their ties are kept from every repair by dont_touch, which also stops a pin from moving:
# it is lifted on the taken spares and their nets for the edits, and set again after them.
set held {}
foreach name [dict keys $spares_taken] {
  set inst [$block findInst $name]
  lappend held $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      lappend held [$iterm getNet]
    }
  }
}
set held [lsort -unique $held]
foreach object $held {
  $object setDoNotTouch 0
}

if {$step eq "route"} {
  global_route -start_incremental
}

foreach line $edits {
  lassign $line kind first second third
  switch $kind {
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal: the patch adds net $first, which the layout already has"
      }
      odb::dbNet_create $block $first
    }
    disconnect {
      [pin $first $second] disconnect
    }
    connect {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "metal: the patch connects to net $third, which the layout does not have"
      }
      set iterm [pin $first $second]
      if {[$iterm getNet] ne "NULL"} {
        error "metal: $first/$second is still on [[$iterm getNet] getName]"
      }
      $iterm connect $net
    }
  }
}

foreach object $held {
  $object setDoNotTouch 1
}

# base layers unchanged: the same cells, masters, places and orientations
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed "added $name"
  } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [dict get $start $name]} {
    lappend changed "changed $name"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start]} {
  error "metal: base layers changed: [lrange $changed 0 4]"
}

if {$step eq "patch"} {
  write_db $::env(STAGE_OUT).odb
  set physical {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $::env(PHYSICAL_CELLS) {
        if {[string match $pattern [$master getName]]} {
          lappend physical [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $physical $::env(STAGE_OUT).v
  set summary [open $reports/patch.rpt w]
  puts $summary "edits [llength $edits]"
  puts $summary "spares taken [dict size $spares_taken]"
  puts $summary "nets touched [dict size $touched]"
  close $summary
  exit
}

# The touched nets lose their wires and are routed again on the signal layers; special nets, and so the
# supply grid on M1 to M9 and the macro straps, are not the router's to change.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect

# checks of the finished layout, as at release 2.2's finish
set violations {}
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {[catch {check_power_grid -net $net -error_file $reports/$net.grid.rpt} message]} {
    lappend violations "$net grid: $message"
  }
}
set antennas [check_antennas -report_file $reports/antenna.rpt]
drt::check_drc -output_file $reports/drc.rpt
set text [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type} [read $text]]
close $text
if {$antennas} {
  lappend violations "$antennas antenna violations"
}
if {$markers} {
  lappend violations "$markers router rule violations"
}
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  lappend violations "$unrouted touched nets without wires"
}

set report [open $reports/finish.rpt w]
puts $report "spares taken [dict size $spares_taken]"
puts $report "nets routed again [dict size $touched]"
puts $report "antenna violations $antennas"
puts $report "router rule violations $markers"
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
foreach name [lsort [dict keys $touched]] {
  puts $report "net $name"
}
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $::env(PHYSICAL_CELLS) {
      if {[string match $pattern [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_OUT).v

# extracted timing, with the paths through the taken spares at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
write_spef $reports/final.spef
set scenes {func_slow func_fast}
foreach scene $scenes {
  read_spef -corner $scene $reports/final.spef
}
set summary [open $reports/timing.rpt w]
puts $summary [format "%-10s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene $scenes {
  set handle [sta::find_scene $scene]
  puts $summary [format "%-10s %10.1f %12.1f %10.1f %12.1f" $scene \
    [expr {1e12 * [sta::worst_slack_scene $handle max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle max]}] \
    [expr {1e12 * [sta::worst_slack_scene $handle min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $handle min]}]]
}
close $summary
set pins {}
foreach name [dict keys $spares_taken] {
  if {![string match *tie* $name]} {
    lappend pins [get_pins $name/Y]
  }
}
foreach scene $scenes {
  report_checks -through $pins -path_delay max -scenes $scene -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap} -digits 1 > $reports/spares_setup_$scene.rpt
  report_checks -through $pins -path_delay min -scenes $scene -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap} -digits 1 > $reports/spares_hold_$scene.rpt
}
