set stage_input synth/1_synth.odb
set mode flow
source flow/partition/load.tcl

# UNITS
# Synthesis keeps the hierarchy, so the first two levels of an instance's path name its unit.
set cells {}
set flops {}
foreach inst [$block getInsts] {
  set path [lrange [split [$inst getName] /] 0 end-1]
  set unit [expr {[llength $path] ? [join [lrange $path 0 1] /] : "(partition)"}]
  set master [$inst getMaster]
  dict incr cells $unit
  dict incr flops $unit [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-32s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-32s %8d %8d" $unit [dict get $cells $unit] [dict get $flops $unit]]
}
puts $report [format "%-32s %8d %8d" total [tcl::mathop::+ {*}[dict values $cells]] [tcl::mathop::+ {*}[dict values $flops]]]
close $report

# SCAN FLOPS
# odb cannot swap masters with different pins, so each flop is rebuilt as a scan flop of the same Vt and name.
# Clock gates keep their own test enable. SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    error "[$inst getName]: [$master getName] has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster ${scan_cell}_$vt] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/floorplan/2_1_scan.odb
