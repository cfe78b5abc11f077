set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_db $::env(STAGE_IN)
read_sdc $::env(SDC_FUNC)
source $::env(RC_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set out $::env(REPORTS)

# Path groups by the registers that end them. The port groups come first, so that a path from an input
# to an ingress register counts as a port path.
set groups {
  policer_update {*u_engine.policer_level* *u_engine.result_color*}
  policer_refill {*u_engine.u_refill.*}
  token_hop      {*u_engine.policer_entry_* *u_engine.policer_valid* *u_engine.policer_holding*
                  *u_engine.counter_entry_* *u_engine.counter_valid* *u_engine.counter_holding* *u_engine.counter_clear*}
  bank_return    {*u_counter_table.returned* *u_counter_table.mux_* *u_counter_table.read_data*
                  *u_policer_table.returned* *u_policer_table.mux_* *u_policer_table.read_data*
                  *u_engine.counter_data* *u_engine.policer_data*}
  ingress        {*u_ingress.*}
  egress         {*u_egress.* *u_delay_line.*}
}
group_path -name ports -from [all_inputs]
group_path -name ports -to [all_outputs]
foreach {name patterns} $groups {
  set ends [get_cells -quiet $patterns]
  if {[llength $ends] == 0} {
    error "path group $name matches no register"
  }
  group_path -name $name -to $ends
}

# worst slack, total negative slack, failing ends and logic depth of the worst path in each group
set summary [open $out/groups.rpt w]
puts $summary [format "%-16s %9s %11s %8s %8s %6s" group "WNS (ps)" "TNS (ps)" failing ends depth]
foreach name [concat ports [dict keys $groups] core_clk ring_clk] {
  report_checks -path_group $name -group_path_count 100000 -format end > $out/$name.end.rpt
  report_checks -path_group $name -group_path_count 5 -fields {fanout} -digits 1 > $out/$name.paths.rpt
  set ends 0
  set failing 0
  set tns 0.0
  set worst ""
  set text [open $out/$name.end.rpt]
  while {[gets $text line] >= 0} {
    if {[regexp {\s(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> required actual slack]} {
      incr ends
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
        set tns [expr {$tns + $slack}]
      }
    }
  }
  close $text
  set depth 0
  set text [open $out/$name.paths.rpt]
  while {[gets $text line] >= 0} {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {\s[\^v]\s.*\((\w+)_ASAP7_75t_\w+\)} $line -> cell] && ![regexp {^(SDF|DFF|ICG)} $cell]} {
      incr depth
    }
  }
  close $text
  puts $summary [format "%-16s %9s %11.1f %8d %8d %6d" $name [expr {$worst eq "" ? "-" : $worst}] $tns $failing $ends $depth]
}
close $summary

# congestion estimate from a global route of the placement
global_route -verbose -allow_congestion -congestion_report_file $out/congestion.rpt
