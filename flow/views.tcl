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
