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
source flow/top/layers.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# CHANNEL MOUTHS
# Where a channel between two partitions meets the spine, the partitions' corner pins crowd a few gcells that
# the partition's obstruction already half fills. With the spine's cells spread over them (at a density of 0.35),
# global routing kept 41 units of overflow in nine gcells at the mouth between u_partition_1 and u_partition_3
# after ten extra iterations, all on result_data nets. Each mouth therefore gets a placement blockage reaching
# 12 um into the spine and 12 um to each side of the channel, so that the wires there have room to turn.
set mouth_margin 12.0
set south_top -Inf
set north_bottom Inf
set columns {}
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  set x_min [ord::dbu_to_microns [$box xMin]]
  set x_max [ord::dbu_to_microns [$box xMax]]
  dict set columns $x_min $x_max
  set middle [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
  if {$middle < [ord::dbu_to_microns [[$block getDieArea] yMax]] / 2} {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set lefts [lsort -real [dict keys $columns]]
if {[llength $lefts] != 4} {
  error "expected four partition columns, found [llength $lefts]"
}
set mouth_blockages {}
foreach left [lrange $lefts 0 end-1] right [lrange $lefts 1 end] {
  set channel_left [dict get $columns $left]
  set channel_right $right
  foreach {y_low y_high} [list $south_top [expr {$south_top + $mouth_margin}] \
      [expr {$north_bottom - $mouth_margin}] $north_bottom] {
    lappend mouth_blockages [odb::dbBlockage_create $block \
      [ord::microns_to_dbu [expr {$channel_left - $mouth_margin}]] [ord::microns_to_dbu $y_low] \
      [ord::microns_to_dbu [expr {$channel_right + $mouth_margin}]] [ord::microns_to_dbu $y_high]]
  }
}
puts "placement blockages at [llength $mouth_blockages] channel mouths"

# TIE CELLS
# Synthesis gives each constant output of the grouping stage (the upper half of its lane matrices) a buffer, and
# one TIELO drove 393 of them: 2.68 ns of slew at SS in the sign-off run top-signoff-2 (electrical). Every load of
# a tie cell gets a tie cell of its own beside it, before global placement.
foreach tie_pin [get_lib_pins {*/TIELOx1_ASAP7_75t_*/L */TIEHIx1_ASAP7_75t_*/H}] {
  repair_tie_fanout -separation 0.5 $tie_pin
}

# GLOBAL PLACEMENT
# The spine is far larger than the top's cells (9% of its rows). At a density of 0.5 and a padding of one site,
# the units that meet the request and return pins packed the spine's west 100 um, and the router's first
# iteration left 9,574 of its 15,471 markers there, on M2 and M3 (runs/top_signoff_1.rst). At a density of 0.35
# they spread over the spine's west half, and global routing needed all 20 of its extra iterations and read setup
# -362 ps (SS) and hold -254 ps (FF) before repair (one BUFx5 output took 554 ps at SS), against -23 and -24 ps on
# the packed placement. So the density stays at 0.5, with two sites of padding on each side instead of one. The
# router's first iteration still left 14,204 violations on this placement (runs/top_route_3.rst).
global_placement -timing_driven -density 0.5 -pad_left 2 -pad_right 2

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
# The mouths' blockages have kept the placement clear. The placement check counts the taps and row ends under
# them as out of their rows, so they go first; later stages may legalize a repair buffer there, and fill closes
# the rows.
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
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
global_route -allow_congestion -congestion_iterations 2 -verbose -congestion_report_file $reports/place_congestion.rpt
