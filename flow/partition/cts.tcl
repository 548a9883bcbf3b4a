set stage_input place/3_place.odb
set mode flow
set corners {slow fast}
source flow/partition/load.tcl
source flow/partition/report.tcl
source flow/partition/channels.tcl
set placed [cell_names $block]

# MACRO CLOCK PINS
# The tree builder would give the macros a branch of their own, clocked well ahead of the flops. Their clock pins
# leave the clock net here and are hung on the register tree once it is built.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# CLOCK TREE
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# MACRO CLOCKS
# The leaves are the nets of the tree that clock flops directly. Those behind the BIST clock gate stop in functional
# mode, so the walk ends at the gate. Each macro gets a buffer of its own beside its clock pin, driven from the same
# net as the leaf driver nearest to the pin, because the pin loads as much as 40 flops do (25 fF).
set leaf_drivers {}
set frontier [list $clock_net]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
          dict set leaf_drivers [$driver getInst] 1
        }
      } elseif {[llength [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]] == 1} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
if {![dict size $leaf_drivers]} {
  error "no leaf of the clock tree found"
}

foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set distance 0
  foreach driver [dict keys $leaf_drivers] {
    lassign [$driver getLocation] driver_x driver_y
    set d [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $driver
      set distance $d
    }
  }
  foreach pin [$nearest getITerms] {
    if {[$pin isInputSignal]} {
      set parent [$pin getNet]
    }
  }

  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "[$macro getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $parent
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked beside %s, %.1f um away" [$macro getName] [$nearest getName] [expr {double($distance) / $dbu}]]
}

# CONSTRAINTS AFTER THE TREE
# The port delays now count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints $sdc

set report [open $build/reports/cts_timing.txt w]
puts $report "After the tree, before repair"
report_corners $report

# REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use [get_lib_cells */$hold_cells]

# CHANNEL GROUPS
join_channels $block $placed

# DETAILED PLACEMENT
detailed_placement -max_displacement {60 60}
optimize_mirroring
check_placement -verbose

# SUPPLY CHECK
global_connect
check_supply_pins $block

write_db $build/cts/4_cts.odb

# REPORTS
estimate_parasitics -placement
puts $report "\nAfter repair and detailed placement"
report_corners $report
report_area $report $block
puts $report "\nClock arrival at the registers"
report_clock_arrivals $report {scan_en mbist_mode}
close $report
foreach corner $corners {
  tee -append -file $build/reports/cts_timing.txt [list report_clock_skew -setup -scenes $corner]
  tee -append -file $build/reports/cts_timing.txt [list report_clock_latency -scenes $corner]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $build/reports/cts_timing.txt
