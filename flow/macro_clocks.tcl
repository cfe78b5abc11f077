set_thread_count $::env(THREADS)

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
foreach scene {func_slow func_fast} {
  read_spef -corner $scene $::env(SPEF)
}

proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# register and macro clock pins
set registers {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_register_clock == 1"] {
  if {![get_property [get_cells -of_objects $pin] is_macro]} {
    lappend registers $pin
  }
}
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name $::env(MACRO_CLOCK_PINS) {
    lappend macro_clocks [get_full_name [get_pins [$inst getName]/$name]]
  }
}
if {[llength $macro_clocks] == 0} {
  error "no macro clock pins"
}

# Each macro clock pin against the registers' mean, and the worst hold of the macro's inputs at the fast
# corner, from the pins that the pin's clock captures.
set report [open $::env(REPORTS)/macro_clocks.rpt w]
foreach scene {func_slow func_fast} {
  set total 0.0
  foreach pin $registers {
    set total [expr {$total + [arrival $pin $scene]}]
  }
  dict set means $scene [expr {$total / [llength $registers]}]
  puts $report [format "%s: core_clk mean register arrival %.1f ps over %d registers" $scene [dict get $means $scene] [llength $registers]]
}
puts $report [format "%-48s %8s %8s %10s %8s" "macro clock pin" "SS ps" "FF ps" "hold FF" "inputs"]
set worst ""
foreach pin [lsort -dictionary $macro_clocks] {
  set offsets {}
  foreach scene {func_slow func_fast} {
    lappend offsets [expr {[arrival [get_pins $pin] $scene] - [dict get $means $scene]}]
  }
  set cell [get_cells [lindex [split $pin /] 0]]
  set side [expr {[string match */rclk $pin] ? "r" : "w"}]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name =~ ${side}*_in*"]
  set hold ""
  foreach input $inputs {
    set path [find_timing_paths -to $input -path_delay min -scene func_fast]
    if {[llength $path] == 0} continue
    set slack [get_property [lindex $path 0] slack]
    if {$hold eq "" || $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold eq ""} {
    error "no hold path into the inputs of $pin"
  }
  if {$worst eq "" || $hold < $worst} {
    set worst $hold
  }
  puts $report [format "%-48s %+8.1f %+8.1f %+10.1f %8d" $pin {*}$offsets $hold [llength $inputs]]
}
puts $report [format "worst macro input hold at the fast corner %+.1f ps" $worst]
close $report
