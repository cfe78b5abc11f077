set_thread_count $::env(THREADS)

# scenes: both modes at the slow and the fast corner, clocks propagated
define_corners func_slow func_fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner func_slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner func_fast $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FUNC)
read_sdc -mode shift $::env(SDC_SHIFT)
define_scene shift_slow -mode shift -liberty $::env(LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS)
set scenes {func_slow func_fast shift_slow shift_fast}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch names cell $name, which the layout does not have"
  }
  return $inst
}
proc pin {name pin} {
  set iterm [[instance $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch names pin $name/$pin, which the layout does not have"
  }
  return $iterm
}

# every cell of the release 1.0 layout and its place, to show afterwards that none has moved
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# The patch's nets lose their wires and are routed again, as are the nets of the cells that it removes.
set touched {}
set text [open $::env(ECO_PATCH)]
set edits [split [read $text] "\n"]
close $text
foreach line $edits {
  if {[string match "#*" $line] || $line eq ""} continue
  switch [lindex $line 0] {
    disconnect {
      set net [[pin [lindex $line 1] [lindex $line 2]] getNet]
      if {$net ne "NULL"} {
        dict set touched [$net getName] 1
      }
    }
    remove {
      foreach iterm [[instance [lindex $line 1]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
    connect {
      dict set touched [lindex $line 3] 1
    }
  }
}

global_route -start_incremental

# the edits, in the patch's order: cuts, removals, new nets, new cells, connections
set added {}
set removed {}
foreach line $edits {
  if {[string match "#*" $line] || $line eq ""} continue
  lassign $line kind first second third
  switch $kind {
    disconnect {
      [pin $first $second] disconnect
    }
    remove {
      lappend removed $first
      odb::dbInst_destroy [instance $first]
    }
    net {
      if {[$block findNet $first] ne "NULL"} {
        error "patch adds net $first, which the layout already has"
      }
      odb::dbNet_create $block $first
    }
    add {
      set master [$db findMaster $second]
      if {$master eq "NULL"} {
        error "patch adds a $second, which no library has"
      }
      if {[$block findInst $first] ne "NULL"} {
        error "patch adds cell $first, which the layout already has"
      }
      odb::dbInst_create $block $master $first
      lappend added $first
    }
    connect {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "patch connects to net $third, which the layout does not have"
      }
      [pin $first $second] connect $net
    }
    default {
      error "patch line not understood: $line"
    }
  }
}
global_connect

# Nets that the patch left with neither driver nor load are deleted.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Each new cell starts at the centre of the old cells that it connects to, and is then legalized
# with every old cell locked, so that only fillers give way.
proc centre {inst added} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[$cell getName] in $added || [$cell getPlacementStatus] eq "NONE"} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "new cell [$inst getName] connects to no placed cell"
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set window [expr {round($::env(ECO_FILL_WINDOW) * [$block getDbUnitsPerMicron])}]
set cleared {}
foreach name $added {
  set inst [$block findInst $name]
  lassign [centre $inst $added] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach other [$block getInsts] {
    if {![string match $::env(ECO_FILL_PATTERN) [[$other getMaster] getName]]} continue
    lassign [$other getLocation] ox oy
    if {abs($ox - $x) <= $window && abs($oy - $y) <= $window && ![dict exists $cleared [$other getName]]} {
      dict set cleared [$other getName] [list [[$other getMaster] getName] [$other getLocation] [$other getOrient]]
    }
  }
}
foreach name [dict keys $cleared] {
  odb::dbInst_destroy [$block findInst $name]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fillers that no new cell took are put back as they were, under their own names, and the router's
# fill stage fills what is left of the gaps.
set restored 0
foreach name [dict keys $cleared] {
  lassign [dict get $cleared $name] master location orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set overlap 0
  foreach new $added {
    set other [[$block findInst $new] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    odb::dbInst_destroy $inst
  } else {
    incr restored
    dict unset cleared $name
  }
}
global_connect

# Every cell of release 1.0 that the patch kept stands where it stood.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "[llength $moved] cells of the start layout moved, first [lindex $moved 0]"
}

# new and changed nets routed, with the rest of the wiring kept
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
set text [open $reports/drc.rpt]
set violations [regexp -all -line {^violation type} [read $text]]
close $text

set summary [open $reports/patch.rpt w]
puts $summary "cells added [llength $added]"
puts $summary "cells removed [llength $removed]"
puts $summary "fillers removed [dict size $cleared]"
puts $summary "fillers put back $restored"
puts $summary "nets routed again [dict size $touched]"
puts $summary "router violations $violations"
set units [$block getDbUnitsPerMicron]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $summary [format "added %-24s %-20s at (%.3f, %.3f) um" $name [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
foreach name $removed {
  puts $summary "removed $name"
}
foreach name [lsort [dict keys $cleared]] {
  puts $summary "filler removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $summary "net $name"
}
close $summary

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
