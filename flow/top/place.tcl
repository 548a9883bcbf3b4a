set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# SLOW CORNER
foreach flavour {LVT RVT SLVT} {
  foreach file [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $::env(TOP_ABSTRACT_DIR)/atu_partition_slow.lib
read_db $build/pdn.odb
set block [ord::get_db_block]

# CONSTRAINTS
# A constraint that matches nothing stops the stage, as an unconstrained endpoint does below.
sta::redirect_string_begin
read_sdc flow/constraints/atu_func.sdc
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {STA-\d+\] [^\n]*(not found|matched nothing)} $sdc_messages line]} {
  error "the SDC names an object that does not exist: $line"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# GLOBAL PLACEMENT
# The spine is far larger than the top's cells (9% of its rows). At a density of 0.5 and a padding of one site,
# the units that meet the request and return pins packed the spine's west 100 um, and the router's first
# iteration left 9,574 of its 15,471 markers there, on M2 and M3 (runs/top_signoff_1.rst). A lower density and
# two sites of padding spread them east, where the spine has room; placement slack was +149 ps at 0.5.
global_placement -timing_driven -density 0.35 -pad_left 2 -pad_right 2

# REPAIR
# Every port gets a buffer of its own. The static test pins are constants under case analysis, which
# buffer_ports and repair_design pass over, so their case analysis is lifted while the ports and their long nets
# are buffered, and set again with the values of func.
estimate_parasitics -placement
set static_ports [get_ports {scan_mode scan_en mbist_mode}]
unset_case_analysis $static_ports
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $static_ports
repair_timing -setup -skip_pin_swap -repair_tns 100

# DETAILED PLACEMENT
# Legalizing moves the repeaters of the long test nets, so their slew is repaired once more, again with the
# static pins free.
detailed_placement
estimate_parasitics -placement
unset_case_analysis $static_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $static_ports
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set cells 0
set cell_area 0.0
set flavours {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr flavours ${flavour}VT
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set report [open $reports/place_timing.txt w]
puts $report "top cells (taps and partitions left out): $cells"
puts $report "cell area: [format %.1f $cell_area] um2 over [format %.1f $row_area] um2 of rows,\
  [format %.1f [expr {100 * $cell_area / $row_area}]]%"
dict for {flavour count} $flavours {
  puts $report "$flavour: $count cells, [format %.1f [expr {100.0 * $count / $cells}]]%"
}
puts $report "slow corner, func mode, ideal clocks, placement parasitics"
close $report
report_worst_slack -max -digits 1 >> $reports/place_timing.txt
report_tns -max -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_timing.txt

# PICTURES
# Supply nets are hidden so that the cells show, over the whole die and over its west quarter, where the
# request and return pins meet the spine.
set die [$block getDieArea]
set west_quarter [list 0 0 [expr {[ord::dbu_to_microns [$die xMax]] / 4}] [ord::dbu_to_microns [$die yMax]]]
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Misc/Detailed view} visible true
  save_image -width 1600 $reports/place.png
  save_image -area {$west_quarter} -width 1200 $reports/place_west.png
" false

# CHECKS
# The reports and the pictures come first, so that a failed check can be read from them.
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set findings [sta::redirect_string_end]
puts -nonewline $findings
if {[string trim $findings] ne ""} {
  error "clocks or loops are incomplete, see above"
}

# check_setup also lists endpoints that only a set_max_delay bounds, which are timed all the same.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set findings [sta::redirect_string_end]
set untimed {}
foreach name [lrange [split [string trim $findings] \n] 1 end] {
  set name [string trim $name]
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {![llength [find_timing_paths -to $endpoint -path_delay max]]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  error "[llength $untimed] endpoints are unconstrained: [lrange $untimed 0 9]"
}

write_db $build/place.odb

# CONGESTION ESTIMATE
# Two rounds of overflow repair give the picture at a fraction of a full global route's time.
source flow/top/layers.tcl
global_route -allow_congestion -congestion_iterations 2 -verbose -congestion_report_file $reports/place_congestion.rpt
