# What a spare select would cost the engines' update paths at the slow corner. The nearest spare AO22
# goes between each worst endpoint and its driver, on the final database in memory, which is never
# written. The change that the select makes is the difference of two placement estimates, before and
# after it, and it is judged against sign-off's own slack of the endpoint, since this timer reads the
# update paths 8 to 13 ps worse than sign-off's.
set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set select_master $::env(SPARE_SELECT)

set classes {
  counter_update {*u_engine.counter_write_data* *u_engine.result_bytes* *u_engine.result_packets*}
  policer_update {*u_engine.policer_level* *u_engine.result_color*}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {first second} {
  expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc endpoint_slack {pin} {
  set paths [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    error "what-if: no setup path ends at [get_full_name $pin]"
  }
  get_property [lindex $paths 0] slack
}

# spare selects and the group ties that they would use, of groups whose select and high tie are unused
set selects {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_CELLS) [$inst getName]] && [[$inst getMaster] getName] eq $select_master} {
    set group [string range [$inst getName] 0 [string first _ [$inst getName] 6]-1]
    set high [$block findInst ${group}_tiehix1_0]
    if {[[$inst findITerm Y] getNet] eq "NULL" && $high ne "NULL" && [[$high findITerm H] getNet] eq "NULL"} {
      lappend selects $inst
    }
  }
}
if {[llength $selects] == 0} {
  error "what-if: no spare $select_master in the layout"
}

# worst endpoints of each class on the routed parasitics
# sign-off's setup slack of every endpoint at the slow corner, from a run that read this final DEF
set text [open $::env(SIGNOFF_RUN)/report.json]
set inputs [read $text]
close $text
set digest [lindex [exec sha256sum $::env(FINAL_DEF)] 0]
if {![regexp "\"$::env(FINAL_DEF)\": \"$digest\"" $inputs]} {
  error "what-if: the sign-off run in $::env(SIGNOFF_RUN) did not read $::env(FINAL_DEF) as it is now"
}
set signoff_slack {}
set table [open $::env(SIGNOFF_RUN)/timing/func/SS/sta.tsv]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lrange $fields 0 2] eq {slack max setup}} {
    dict set signoff_slack [lindex $fields 5] [expr {[lindex $fields 4] * 1000.0}]
  }
}
close $table
if {[dict size $signoff_slack] == 0} {
  error "what-if: no setup slack in sign-off's timing table"
}

read_spef $::env(SPEF)
set ends {}
foreach {class patterns} $classes {
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    error "what-if: class $class matches no register"
  }
  set pins [get_pins -of_objects $registers -filter "direction == input"]
  set paths [find_timing_paths -path_delay max -to $pins -group_path_count $::env(WHATIF_ENDPOINTS) -endpoint_path_count 1]
  if {[llength $paths] < $::env(WHATIF_ENDPOINTS)} {
    error "what-if: class $class has [llength $paths] setup endpoints"
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {![dict exists $signoff_slack $name]} {
      error "what-if: sign-off's table has no setup slack for $name"
    }
    lappend ends [list $class $pin [get_property $path slack] [dict get $signoff_slack $name]]
  }
}

# A select with its data on A1 and A2 held by the group's high tie, so that it passes A1. It is taken
# out again at once, and each spare is judged alone.
proc try_select {pin spare} {
  set block [ord::get_db_block]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set group [string range [$spare getName] 0 [string first _ [$spare getName] 6]-1]
  set high [$block findInst ${group}_tiehix1_0]
  set tie_net [[$spare findITerm A1] getNet]
  foreach object [list $spare $high $tie_net] {
    $object setDoNotTouch 0
  }
  set high_net [odb::dbNet_create $block whatif_high]
  set output_net [odb::dbNet_create $block whatif_select]
  [$spare findITerm A1] connect $net
  [$spare findITerm A2] connect $high_net
  [$high findITerm H] connect $high_net
  $iterm disconnect
  $iterm connect $output_net
  [$spare findITerm Y] connect $output_net
  estimate_parasitics -placement
  set after [endpoint_slack $pin]
  with_output_to_variable path [list report_checks -path_delay max -to $pin -fields {fanout capacitance slew} -digits 1]

  [$spare findITerm Y] disconnect
  $iterm disconnect
  $iterm connect $net
  [$spare findITerm A1] connect $tie_net
  [$spare findITerm A2] connect $tie_net
  [$high findITerm H] disconnect
  odb::dbNet_destroy $high_net
  odb::dbNet_destroy $output_net
  foreach object [list $spare $high $tie_net] {
    $object setDoNotTouch 1
  }
  estimate_parasitics -placement
  list $after $path
}

# the nearest select is judged, and the best of the three nearest is shown beside it
estimate_parasitics -placement
set violations 0
set report [open $reports/whatif.rpt w]
set paths [open $reports/whatif_paths.rpt w]
puts $report [format "%-15s %-56s %7s %8s %7s %7s %8s %6s %6s %8s %6s" class endpoint routed sign-off before after "what-if" spare detour \
  "best of 3" spare]
foreach end $ends {
  lassign $end class pin routed signed
  set iterm [sta::sta_to_db_pin $pin]
  set register [$iterm getInst]
  set driver ""
  foreach term [[$iterm getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  set candidates [lsort -real -index 0 [lmap inst $selects {list [distance [centre $inst] [centre $register]] $inst}]]
  set before [endpoint_slack $pin]
  set results {}
  foreach candidate [lrange $candidates 0 2] {
    set spare [lindex $candidate 1]
    lassign [try_select $pin $spare] after path
    set detour [expr {[distance [centre $driver] [centre $spare]] + [distance [centre $spare] [centre $register]] \
      - [distance [centre $driver] [centre $register]]}]
    lappend results [list [expr {$signed + $after - $before}] $after $detour [string range [$spare getName] 6 9] $path]
  }
  lassign [lindex $results 0] estimate after detour group path
  puts $paths $path
  set best [lindex [lsort -real -decreasing -index 0 $results] 0]
  if {$estimate < 0} {
    incr violations
  }
  puts $report [format "%-15s %-56s %7.1f %8.1f %7.1f %7.1f %8.1f %6s %6.1f %8.1f %6s" $class [get_full_name $pin] $routed $signed $before \
    $after $estimate $group $detour [lindex $best 0] [lindex $best 3]]
}
close $paths
puts $report "slack in ps at the slow corner: routed by this timer on the final parasitics, sign-off's, before and after the select by placement estimate; what-if = sign-off + after - before; detour in um along the routing grid"
puts $report "violations $violations"
close $report
