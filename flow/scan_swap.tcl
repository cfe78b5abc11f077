set_thread_count $::env(THREADS)
read_db $::env(STAGE_IN)

set db [ord::get_db]
set block [ord::get_db_block]
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

# Each flop becomes its scan twin under its own name, with SE on the scan enable port. SI reads the flop's
# own output until the chains are stitched, which gives every output the load of its place in a chain.
set swapped {}
set kept {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFF[A-Z]*|SDF[A-Z]*)(x\d+)(_ASAP7.*)$} [$master getName] -> kind drive suffix]} continue
  set name [$inst getName]
  if {[string match SDF* $kind]} continue
  if {![dict exists $twins $kind$drive]} {
    if {[string match $::env(ASYNC_STAGES) [string map {\\ ""} $name]]} {
      dict incr kept [$master getName]
    } else {
      lappend unknown "$name ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster [dict get $twins $kind$drive]$suffix]
  set region [$inst getRegion]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {$region ne "NULL"} {
    $region addInst $scan
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$twin getName]
}
global_connect

set report [open $::env(REPORTS)/scan.rpt w]
dict for {master count} $swapped {
  puts $report [format "%-28s %6d swapped" $master $count]
}
dict for {master count} $kept {
  puts $report [format "%-28s %6d kept (asynchronous synchronizer stages)" $master $count]
}
foreach line $unknown {
  puts $report "$line has no scan twin"
}
puts $report "violations [llength $unknown]"
close $report
if {[llength $unknown]} {
  error "[llength $unknown] flops have no scan twin, see scan.rpt"
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
