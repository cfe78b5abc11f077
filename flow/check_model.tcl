set design $::env(DESIGN)
set views $::env(VIEWS)
set reports $::env(REPORTS)
set corner $::env(MODEL_CORNER)
set side $::env(MODEL_SIDE)
set violations {}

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
  error "check_model: no ports in $views/$design.v"
}

foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
if {$side eq "flat"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $views/$design.v
  link_design $design
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(MODEL_LEF)
  read_liberty $::env(MODEL_LIB)

  # a top with one instance of the block, its ports wired straight through
  set top [open $reports/top.v w]
  puts $top "module model_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
  foreach port $ports {
    lassign $port direction range name
    puts $top "  $direction $range $name;"
  }
  puts $top "  $design u_block ([join [lmap port $ports {set name [lindex $port 2]; string cat .$name ($name)}] {, }]);"
  puts $top "endmodule"
  close $top
  read_verilog $reports/top.v
  link_design model_top
}

# The same constraints view around both. Every message of its reader is a fault, as in the read-back.
set ::sdc_error ""
set failed [with_output_to_variable messages [list catch [list read_sdc $::env(MODEL_SDC)] ::sdc_error]]
if {$failed} {
  error "check_model: read_sdc stops: $::sdc_error"
}
if {[string trim $messages] ne ""} {
  error "check_model: read_sdc warns: [string trim $messages]"
}

if {$side eq "flat"} {
  read_spef $::env(MODEL_SPEF)
}

# setup and hold slack at every port but the clocks
set slacks {}
foreach bit $bits {
  if {$bit in {core_clk ring_clk}} {
    continue
  }
  set port [get_ports $bit]
  foreach check {setup hold} property {slack_max slack_min} {
    dict set slacks $bit $check [get_property $port $property]
  }
}

if {$side eq "flat"} {
  set table [open $reports/flat_slack.txt w]
  dict for {bit checks} $slacks {
    dict for {check slack} $checks {
      puts $table "$bit $check $slack"
    }
  }
  close $table

  # Clock insertion from each clock pin to the registers at the ports, early, midway and late. The
  # clock pin keeps the driving cell of the constraints.
  set clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set insertion [open $reports/insertion.rpt w]
  puts $insertion "$corner corner, clock insertion from the clock pin in ps, with the driving cell of the constraints"
  puts $insertion [format "  %-16s %-9s %9s %6s %8s %8s %8s" ports clock registers "" smallest mean largest]
  foreach {group clock direction names} {
    "context inputs" core_clk input {in_valid in_start in_data[*]}
    "context outputs" core_clk output {out_valid out_start out_data[*]}
    "timestamp" core_clk input {ts_value[*]}
    "ring inputs" ring_clk input {ring_in_valid ring_in_data[*]}
    "ring outputs" ring_clk output {ring_out_valid ring_out_data[*]}
  } {
    if {$direction eq "input"} {
      set ends [get_fanout -from [get_ports $names] -endpoints_only -flat]
    } else {
      set ends [get_fanin -to [get_ports $names] -startpoints_only -flat]
    }
    set registers {}
    foreach end $ends {
      set cell [get_full_name [get_cells -quiet -of_objects $end]]
      if {[dict exists $clock_pins $cell]} {
        dict set registers $cell [dict get $clock_pins $cell]
      }
    }
    with_output_to_variable text [list report_arrival -digits 3 [get_ports $clock]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
      error "check_model: no arrival at the $clock pin"
    }
    set early {}
    set late {}
    dict for {cell pin} $registers {
      with_output_to_variable text [list report_arrival -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> first last]} {
        lappend violations "$group: $cell has no rising $clock arrival"
        continue
      }
      lappend early [expr {$first - $pin_early}]
      lappend late [expr {$last - $pin_late}]
    }
    if {![llength $early]} {
      lappend violations "$group: no register found"
      continue
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / 2.0 / [llength $early]}]
    puts $insertion [format "  %-16s %-9s %9d %6s %8.1f %8.1f %8.1f" $group $clock [llength $early] "" \
      [tcl::mathfunc::min {*}$early] $mean [tcl::mathfunc::max {*}$late]]
  }
  close $insertion
} else {
  # model against flat timing, port by port
  set flat {}
  set table [open $::env(FLAT_SLACK)]
  while {[gets $table line] >= 0} {
    lassign $line bit check slack
    dict set flat $bit $check $slack
  }
  close $table

  set bound $::env(MODEL_BOUND)
  set samples {in_valid in_start in_data[0] in_data[127] in_data[255] ts_value[0] ts_value[31]
    out_valid out_start out_data[0] out_data[128] out_data[255]
    ring_in_valid ring_in_data[0] ring_in_data[31] ring_out_valid ring_out_data[0] ring_out_data[31]}
  set judged_groups {"context input" "timestamp" "context output" "ring input" "ring output"}
  set rows {}
  set judged 0
  set largest {0 {}}
  foreach bit [dict keys $slacks] {
    switch -glob $bit {
      in_* {set group "context input"}
      out_* {set group "context output"}
      ts_value* {set group "timestamp"}
      ring_in_* {set group "ring input"}
      ring_out_* {set group "ring output"}
      *_rst_n {set group "reset"}
      scan_in* {set group "scan input"}
      scan_out* {set group "scan output"}
      default {set group "scan control"}
    }
    foreach check {setup hold} {
      set model [dict get $slacks $bit $check]
      if {![dict exists $flat $bit $check]} {
        lappend violations "$bit $check: no flat figure"
        continue
      }
      set reference [dict get $flat $bit $check]
      if {$model eq "INF" || $reference eq "INF"} {
        set difference [expr {$model eq $reference ? 0.0 : "INF"}]
      } else {
        set difference [expr {$model - $reference}]
      }
      set row [list $group $bit $check $model $reference $difference]
      lappend rows $row
      if {$group ni $judged_groups} {
        continue
      }
      incr judged
      if {$model eq "INF" || $difference eq "INF" || abs($difference) > $bound} {
        lappend violations [format "%s %s: the model gives %s ps, flat timing %s ps" $bit $check \
          {*}[lmap value [list $model $reference] {expr {$value eq "INF" ? $value : [format %.1f $value]}}]]
      }
      if {$difference ne "INF" && abs($difference) > abs([lindex $largest 0])} {
        set largest [list $difference "$bit $check"]
      }
    }
  }

  if {!$judged} {
    lappend violations "no port was judged"
  }

  proc row {row} {
    lassign $row group bit check model reference difference note
    set numbers [lmap value [list $model $reference $difference] {
      expr {[string is double -strict $value] ? [format %.1f $value] : $value}
    }]
    string trimright [format "  %-15s %-17s %-6s %8s %8s %8s %s" $group $bit $check {*}$numbers $note]
  }

  set report [open $reports/model.rpt w]
  puts $report "$corner corner, slack in ps, model less flat"
  puts $report [format "  %-15s %-17s %-6s %8s %8s %8s" group port check model flat difference]
  foreach row $rows {
    puts $report [row $row]
  }
  close $report

  set summary [open $reports/summary.rpt w]
  puts $summary "$corner corner, slack in ps, model less flat, sampled ports and the largest difference of each group"
  puts $summary [format "  %-15s %-17s %-6s %8s %8s %8s" group port check model flat difference]
  set shown {}
  foreach group [concat $judged_groups {"reset" "scan input" "scan output"}] {
    set worst {}
    foreach row $rows {
      if {[lindex $row 0] ne $group} {
        continue
      }
      if {[lindex $row 1] in $samples} {
        lappend shown $row
      }
      set difference [lindex $row 5]
      if {$difference ne "INF" && ($worst eq "" || abs($difference) > abs([lindex $worst 5]))} {
        set worst $row
      }
    }
    if {$worst ne "" && $worst ni $shown} {
      lappend shown $worst
    }
  }
  foreach row $shown {
    if {[lindex $row 0] ni $judged_groups} {
      lappend row "(not judged)"
    }
    puts $summary [row $row]
  }
  puts $summary [format "  largest difference %.1f ps (%s) over %d judged checks, bound %s ps" \
    [lindex $largest 0] [lindex $largest 1] $judged $bound]
  foreach violation [lrange $violations 0 9] {
    puts $summary "  $violation"
  }
  if {[llength $violations] > 10} {
    puts $summary "  and [expr {[llength $violations] - 10}] more in $reports/model.rpt"
  }
  puts $summary "  violations [llength $violations]"
  close $summary
}

if {[llength $violations]} {
  error "check_model: [llength $violations] differences over the bound at the $corner corner, see $reports"
}
