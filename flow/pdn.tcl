set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set power $::env(POWER_NET)
set ground $::env(GROUND_NET)
set halo $::env(MACRO_HALO)

# well taps, rows cut around the macros
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo

# supplies
add_global_connection -net $power -pin_pattern "^${power}$" -power
add_global_connection -net $ground -pin_pattern "^${ground}$" -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
# The upper layers carry the macros' current sideways from the bumps, so M7 to M9 repeat every 5.4 um, and
# M8 and M9 are as wide as their 1 um spacing allows. At 10.8 and 21.6 um the delay line's macros saw 6% of
# static drop. M5 repeats every 2.7 um so that each register file is fed by two or three straps of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 reaches M8 through M7 straps, one cut layer at a time. Stacks from M5 straight to M8 leave M6 pads
# taller than its 0.64 um width limit and M7 pads too narrow to enclose V7. The default via arrays break the
# cut spacing of V6 and V8, so those cut pitches are given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro supply pins, M4 stripes across the full width, met by the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, and each net one connected grid
set violations {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend violations "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [list $power $ground] {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS)/$net.grid.rpt} message]} {
    lappend violations "$net grid: $message"
  }
}
set report [open $::env(REPORTS)/supply.rpt w]
foreach line $violations {
  puts $report $line
}
puts $report "violations [llength $violations]"
close $report

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
