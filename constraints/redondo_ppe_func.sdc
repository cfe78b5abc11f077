# written by scripts/write_constraints from signoff/redondo_ppe.limits.toml and constraints/templates/func.sdc
# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register files have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]

# scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 20 [get_ports {out_valid out_start out_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# contexts from the parser, west
set context_inputs [get_ports {in_valid in_start in_data[*]}]
set_input_delay {*}$core_outside -max 425 $context_inputs
set_input_delay {*}$core_outside -min 0 $context_inputs

# contexts to the next stage, east
set context_outputs [get_ports {out_valid out_start out_data[*]}]
set_output_delay {*}$core_outside -max 470 $context_outputs
set_output_delay {*}$core_outside -min 0 $context_outputs

# time base, north
set_input_delay {*}$core_outside -max 515 [get_ports {ts_value[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {ts_value[*]}]

# register ring, south
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# The resets are asynchronous at the pins and reach only the clear of the first two synchronizer stages.
# Bound the wire to those stages at one core cycle in place of recovery and removal.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The ring command fields and the core result are held stable under a synchronized request and acknowledge.
# Bound every path across at one core cycle, so that the data settles well before the synchronized control.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Scan ports carry no data while scan_en is low and have no port budget in this mode.
# Until the chains are stitched they reach no cell, so the bounds below wait for the stitched netlist.
set scan_net [get_nets -quiet {scan_in[0]}]
if {[llength [get_pins -quiet -of_objects $scan_net]]} {
  # bound the chain heads at one core cycle in place of a port budget
  set_max_delay 941 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # bound the chain tails at one core cycle in place of a port budget
  set_max_delay 941 -ignore_clock_latency -to [get_ports {scan_out[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}
