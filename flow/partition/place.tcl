set stage_input floorplan/2_3_pdn.odb
set mode flow
source flow/partition/load.tcl
set core [$block getCoreArea]

# MACRO CHECK
# Every macro must be fixed inside the core, on the site grid and clear of the others.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    error "macro $name is off the site grid"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macro $name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# GLOBAL PLACEMENT
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# Chains are cut from the placed flops: four strips of equal count from west to east. Each chain runs south
# through the west half of its strip and back north through the east half, in bands taken in alternate
# directions, so both ends lie near the pin edge. SDFHx1 has only QN, so every chain inverts at each flop.
set band [expr {round($scan_band * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match ${scan_cell}_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $scan_chains}] [expr {($chain + 1) * $count / $scan_chains - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] direction {-decreasing -increasing} {
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set turn 0
    foreach key [lsort -integer $direction [dict keys $bands]] {
      lappend order {*}[lsort -integer -index 1 [expr {$turn ? "-decreasing" : "-increasing"}] [dict get $bands $key]]
      set turn [expr {!$turn}]
    }
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low, and the tie cell goes once the port is driven by the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "scan chain $chain: [llength $order] flops"
}

# PORT BUFFERS
buffer_ports -inputs -outputs

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
# The global placer fills a fence with its own group but lets other cells in as well. Legalization moves those
# out, up to the height of a macro, so the displacement limit is raised to 60 um.
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_supply_pins $block

write_db $build/place/3_place.odb

# REPORTS
estimate_parasitics -placement
set report [open $build/reports/place_timing.txt w]
puts $report "Placed atu_partition at SS 0.63 V 100 C, 5% OCV (10% on the SRAM), 40 ps setup uncertainty"
puts $report "Flow constraints: func mode with scan_en and mbist_mode free\n"
puts $report [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

set std_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $inst_area}]
    continue
  }
  set std_area [expr {$std_area + $inst_area}]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $report [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]
puts $report [format "Cells %d without taps, SLVT %d (%.1f%%, limit %.0f%%)" \
  $cells $slvt [expr {100.0 * $slvt / $cells}] [expr {100 * $slvt_limit}]]

puts $report "\nWorst paths (slack ps, logic levels, start, end)"
foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set start $i
    }
  }
  set pins [lrange $pins $start end]
  set levels [llength [lmap pin [lrange $pins 1 end] {expr {[$pin is_driver] ? 1 : [continue]}}]]
  if {$start} {
    incr levels -1
  }
  puts $report [format "%8.1f %3d  %s  %s" [sta::time_sta_ui [$path_end slack]] $levels \
    [get_full_name [lindex $pins 0]] [get_full_name [$path_end pin]]]
}
close $report
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/place_timing.txt

# CONGESTION
# A global route of the placed netlist gives the overflow per layer. Nothing of it is kept in the database.
tee -file $build/reports/place_congestion.txt \
  [list global_route -allow_congestion -verbose -congestion_report_file $build/reports/place_congestion.rpt]

# PICTURE
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/place.png
