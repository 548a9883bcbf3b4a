set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# CORNERS
# The fast corner has two releases of some families, and only the first is read.
set corners {slow fast}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    dict for {family date} $library_dates {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $::env(TOP_ABSTRACT_DIR)/atu_partition_$corner.lib
}
read_db $build/scan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
read_sdc flow/constraints/atu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# TRUNK
# The clock enters at the southwest corner and reaches the core clock mux at the spine's west end over the
# repeaters of placement. From the mux a trunk of large buffers runs along the spine's centre line to the die
# centre, where the tree starts, so that the east and west halves see the same distance.
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 60.0              ;# um between trunk buffers

proc mux_output {block prefix} {
  foreach instance [$block getInsts] {
    if {[string match ${prefix}/* [$instance getName]] && [string match AO21* [[$instance getMaster] getName]]} {
      return [$instance getFirstOutput]
    }
  }
  error "no clock mux below $prefix"
}

set mux_pin [mux_output $block u_core_clock_mux]
set core_clock [$mux_pin getNet]
set apb_clock [[mux_output $block u_apb_clock_mux] getNet]
lassign [$mux_pin getAvgXY] found mux_x mux_y
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set trunk_length [expr {double($centre_x - $mux_x) / $dbu}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]

set sinks [lmap iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
set trunk_master [$db findMaster $trunk_buffer]
set previous $core_clock
for {set i 1} {$i <= $trunk_count} {incr i} {
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_$i]
  set net [odb::dbNet_create $block clock_trunk_$i]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$mux_x + $i * ($centre_x - $mux_x) / $trunk_count}] $mux_y
  $buffer setPlacementStatus PLACED
  set previous $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $previous
}
set trunk_tap $previous
puts [format "clock trunk: %d buffers over %.1f um to the die centre" $trunk_count $trunk_length]

# The trunk buffers are legalized ahead of the tree, so that its root sits where it stays.
detailed_placement
foreach instance [$block getInsts] {
  if {[string match clock_trunk_* [$instance getName]]} {
    $instance setPlacementStatus FIRM
  }
}

# CLOCK TREE
# With a list of nets the trunk is not buffered again. Nets behind the clock gates get a tree only if named, so
# every gate's output is listed with the tap and the APB clock.
set tree_nets [list [$trunk_tap getName] [$apb_clock getName]]
foreach instance [$block getInsts] {
  if {[string match ICG* [[$instance getMaster] getName]]} {
    lappend tree_nets [[[$instance findITerm GCLK] getNet] getName]
  }
}
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# PARTITION CLOCK PINS
# The macro branch reaches the outer partitions over 150 um of unbuffered wire, 300 ps of slew at the slow
# corner. repair_clock_nets would buffer every leaf as well and add 50 ps of skew, so only these wires get
# repeaters, evenly spaced from the driver to the pin.
set repeater_step 40.0           ;# um
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set pin [$instance findITerm clk]
  set driver [[$pin getNet] getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$pin getAvgXY] found pin_x pin_y
  set length [expr {double(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / $dbu}]
  set repeaters [expr {int(ceil($length / $repeater_step)) - 1}]
  set load [get_pins [$instance getName]/clk]
  for {set i $repeaters} {$i >= 1} {incr i -1} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set x [expr {($driver_x + $fraction * ($pin_x - $driver_x)) / double($dbu)}]
    set y [expr {($driver_y + $fraction * ($pin_y - $driver_y)) / double($dbu)}]
    set name [$instance getName]_clock_repeater_$i
    insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets -of_objects $load] -load_pins $load \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set load [get_pins $name/A]
  }
  puts [format "%s: %d repeaters over %.1f um" [$instance getName] $repeaters $length]
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival once the tree is built. scan_en is freed, so that the shift
# paths into SI are timed and get hold repair.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_sdc flow/constraints/atu_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

proc report_corners {channel} {
  puts $channel [format "%-8s %14s %14s %14s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-8s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $corner {*}$figures]
  }
}

set report [open $reports/cts_timing.txt w]
puts $report "After the tree, before repair (func constraints, scan_en free, placement parasitics)"
report_corners $report
flush $report

# REPAIR
# The delay cells are freed for hold repair alone, where one replaces several small buffers.
set hold_cells HB*xp67_ASAP7_75t_*
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin 10 -setup_margin 20
set_dont_use [get_lib_cells */$hold_cells]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
puts $report "\nAfter repair and detailed placement"
report_corners $report

# Insertion delay from the clk pin at each partition's clock pin, early and late. The registers follow in the
# latency report.
puts $report "\nClock arrival at the partitions' clock pins (ps, early:late)"
set partitions [lsort -dictionary [lmap instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  $instance getName
}]]
foreach corner $corners {
  foreach instance $partitions {
    tee -variable arrival [list report_arrival -scene $corner [get_pins $instance/clk]]
    regexp {\(clk \^\) r (\S+)} $arrival -> rising
    puts $report [format "%-6s %-16s %s" $corner $instance $rising]
  }
}

# Worst slew at a clock pin over both corners.
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock == 1"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "\nWorst clock pin slew %.1f ps at %s" $worst_slew $worst_pin]
close $report
foreach corner $corners {
  tee -append -file $reports/cts_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $reports/cts_timing.txt [list report_clock_latency -scenes $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/cts_timing.txt
