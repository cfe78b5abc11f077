set design $::env(DESIGN)
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# Every layer in use is closed over the whole block, pins included. The router still reaches the
# edge pins through it, as long as the block is placed on the track grid.
if {$corner eq "abstract"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
set ::clock_tree_built 1

# the layout tool's own timer settings, so that it reads as the sign-off timer does
eval $::env(VIEW_TIMER_SETTINGS)

if {$::env(VIEW_MODE) eq ""} {
  # The model would count the driving cell of the clock port into every arc, so the constraints are
  # read without the port drivers. The derates stay, and the arcs carry the block's own variation.
  set source [open $::env(SDC_FUNC)]
  set sdc [open $::env(REPORTS)/func_views.sdc w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $sdc $line
    }
  }
  close $source
  close $sdc
  read_sdc $::env(REPORTS)/func_views.sdc

  # parasitics of the routed layout, then the model of this corner alone
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}$::env(EXTRACT_ARGS)
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

  # The model carries no power, so the block's leakage at this corner is added to its cell for the chip's
  # power budget, macros included.
  with_output_to_variable text {report_power -digits 6}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage]} {
    error "views: no total leakage in the power report"
  }
  set file [open $views/${design}_$corner.lib]
  set model [read $file]
  close $file
  if {![regexp {leakage_power_unit\s*:\s*"?1pW"?\s*;} $model]} {
    error "views: the model's leakage unit is not 1pW"
  }
  set pattern [string map [list DESIGN $design] {^([ \t]*)cell[ \t]*\([ \t]*"?DESIGN"?[ \t]*\)[ \t]*\{$}]
  if {![regsub -line $pattern $model \
    [format "&\n\\1  cell_leakage_power : %.0f;" [expr {$leakage * 1e12}]] model]} {
    error "views: no cell $design in the model"
  }
  set file [open $views/${design}_$corner.lib w]
  puts -nonewline $file $model
  close $file
  exit
}

# Constraints of one mode at this corner. The mode's file is run command by command, and each command
# is applied and written out with its variables replaced by their text. A port budget counts from the
# clock arrival at the register nearest the mean, late for -max and early for -min as the sign-off
# timer reads a reference pin. The view adds that arrival to an input delay and takes it off an output
# delay, so that it needs neither the budget helper nor a register name.
set mode $::env(VIEW_MODE)
read_spef $views/${design}_$corner.spef
set constraints $::env(SDC_[string toupper $mode])
set references {}
set texts {}
set output {}

proc translate {script} {
  global references texts output
  set command ""
  foreach line [split $script "\n"] {
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} {
      lappend output $text
      continue
    }
    regexp {^\S+} $text name

    if {$name eq "if"} {
      if {![string is list $text] || [llength $text] != 3} {
        error "views: only an if without else can be written out: $text"
      }
      lassign $text - condition body
      if {[uplevel #0 [list expr $condition]]} {
        translate [string trim $body]
      }
      continue
    }

    uplevel #0 $text
    if {$name eq "source"} {
      continue
    }

    # variables: budget references by their clock, all others by their text
    if {$name eq "set"} {
      if {![regexp {^set\s+(\w+)\s+(.+)$} $text -> variable value]} {
        error "views: cannot read $text"
      }
      if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
        set words [set ::$variable]
        if {![dict exists $words -reference_pin]} {
          error "views: $clock has no propagated arrival at its registers"
        }
        set pin [dict get $words -reference_pin]
        with_output_to_variable report [list report_arrival -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
          error "views: no rising arrival of $clock at [get_full_name $pin]"
        }
        dict set references $variable [list $clock $early $late]
        lappend output [format "# %s reaches %s,\n# the register nearest its mean arrival of %.1f ps,\
          at %.1f ps early and %.1f ps late." $clock [get_full_name $pin] [mean_clock_arrival $clock] $early $late]
      } else {
        dict set texts $variable $value
      }
      continue
    }

    set written ""
    set start 0
    set reference ""
    foreach {match star variable} [regexp -all -inline -indices {(\{\*\})?\$(\w+)} $text] {
      set variable [string range $text {*}$variable]
      append written [string range $text $start [expr {[lindex $match 0] - 1}]]
      if {[dict exists $references $variable]} {
        set reference [dict get $references $variable]
        append written "-clock [lindex $reference 0]"
      } elseif {[dict exists $texts $variable]} {
        append written [dict get $texts $variable]
      } else {
        error "views: no text for \$$variable in $text"
      }
      set start [expr {[lindex $match 1] + 1}]
    }
    append written [string range $text $start end]

    # budget from the register's arrival to a delay from the clock edge at the port
    if {$reference ne ""} {
      lassign $reference clock early late
      if {$name ni {set_input_delay set_output_delay}
          || ![regexp -indices {\s-(max|min)\s+(-?[0-9.]+)} $written -> side budget]} {
        error "views: a budget needs set_input_delay or set_output_delay with -max or -min: $text"
      }
      set arrival [expr {[string range $written {*}$side] eq "max" ? $late : $early}]
      set value [string range $written {*}$budget]
      set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      set written [string replace $written {*}$budget [format %.1f $delay]]
    }
    lappend output $written
  }
}

set source [open $constraints]
set script [read $source]
close $source
translate $script

set view [open $views/${design}_${mode}_$corner.sdc w]
puts $view "# Generated by flow/views.tcl from $constraints and the final layout at the $corner corner."
puts $view ""
puts $view "set_units -time ps -capacitance fF"
puts $view ""
puts $view [string trim [join $output "\n"]]
close $view
