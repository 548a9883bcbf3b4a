# ECO on the routed top: setup and hold repair on extracted parasitics, then a route of the changed nets. Not in
# the chain to GDS: in a session of its own the detailed router routes every net again over the wires already in
# the database (flow/top.mk), so make top-eco runs it alone.
#
# Global-route repair works on estimated wires, and the extracted route reads hold some picoseconds worse at
# the fast corner. The shift mode is not timed in the flow at all (its SDC times the ports against scan_clk at
# the mean arrival of all registers), so its output hold is first seen here. OpenSTA cannot read one mode's SDC
# over another's (a port delay with a reference pin can be neither replaced nor unset), so each mode has a
# session of its own, chosen by ECO_STEP:
#   shift  from route/5_route.odb: extraction (eco/routed.spef), fillers removed, hold repair in shift mode;
#   func   from eco/shift.odb: the same parasitics, func constraints with scan_en free, setup repair (sizing and
#          buffering only: no pin swap, gate cloning or buffer removal, so no existing net changes its cells),
#          then hold repair;
#   route  from eco/func.odb: the wires of every net on a new or resized cell are removed, fill goes back in,
#          and global and detailed routing route those nets again; supply connections follow, in
#          route/5_2_eco.odb.
# In the repair steps only new and resized cells are legalized: every other cell is LOCKED around
# detailed_placement. Their names are appended to eco/changed.txt, and the step stops if a cell was removed.
# The final stage extracts the result and reports its timing.
set step $::env(ECO_STEP)
set stage_input [dict get {shift route/5_route.odb func eco/shift.odb route eco/func.odb} $step]
set defer_constraints 1
source flow/top/route_setup.tcl
source flow/top/layers.tcl
file mkdir $build/eco
set report [open $reports/eco.txt [expr {$step eq "shift" ? "w" : "a"}]]
set hold_cells HB*xp67_ASAP7_75t_*

# OUTPUT HOLD IN SHIFT
# The shift outputs are timed against the register that the SDC picks at the mean clock arrival as it is read.
# The sign-off's session picked another one: on the first whole run it read pready's shift hold 126 ps short at
# SS, where this stage's session read 57 ps. The outputs therefore get a margin of their own, beside the 15 ps
# of every other path: delay cells go ahead of the port's own buffer until the worst corner shows it.
set output_hold_margin 100.0
set output_delay_cell HB4xp67_ASAP7_75t_L

proc min_slack_to {port} {
  set paths [find_timing_paths -to $port -path_delay min]
  if {![llength $paths]} {
    return Inf
  }
  # A path's slack property is in the SDC's unit, ps.
  return [get_property [lindex $paths 0] slack]
}

proc add_output_hold_margin {} {
  global output_hold_margin output_delay_cell report
  set added 0
  foreach port [get_ports -filter "direction == output" *] {
    for {set count 0} {$count < 10} {incr count} {
      set slack [min_slack_to $port]
      if {$slack >= $output_hold_margin} break
      set driver [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "[get_full_name $port] has no buffer of its own to put delay cells ahead of"
      }
      set input [get_pins [[$driver getInst] getName]/A]
      lassign [[$driver getInst] getLocation] x y
      incr added
      insert_buffer -buffer_cell $output_delay_cell -net [get_nets -of_objects $input] -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name output_hold_$added -net_name output_hold_$added
    }
    if {$count} {
      puts $report [format "  %s: %d delay cells, hold slack %.1f ps" [get_full_name $port] $count [min_slack_to $port]]
    }
  }
  puts $report "shift: $added delay cells ahead of output buffers, for an output hold margin of $output_hold_margin ps"
}

proc repair_and_legalize {mode} {
  global block report hold_cells build
  puts $report "\n$mode constraints, routed parasitics, before repair"
  report_corners $report
  flush $report
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [[$instance getMaster] getName]
  }
  if {$mode eq "shift"} {
    unset_dont_use [get_lib_cells */$hold_cells]
    repair_timing -hold -hold_margin 15
    add_output_hold_margin
  } else {
    # Setup first, on the extracted route: the global route's estimate read some picoseconds better than the
    # extraction on the last clean route.
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    puts $report "\n$mode constraints, after setup repair (new nets without parasitics)"
    report_corners $report
    flush $report
    unset_dont_use [get_lib_cells */$hold_cells]
    repair_timing -hold -hold_margin 15 -setup_margin 10
  }
  set_dont_use [get_lib_cells */$hold_cells]

  set changed {}
  set added 0
  set resized 0
  set locked {}
  set present [dict create]
  foreach instance [$block getInsts] {
    set name [$instance getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      lappend changed $name
      incr added
    } elseif {[dict get $before $name] ne [[$instance getMaster] getName]} {
      lappend changed $name
      incr resized
    } elseif {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  dict for {name master} $before {
    if {![dict exists $present $name]} {
      error "$mode repair removed $name ($master); the ECO route only routes nets on new and resized cells"
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
  set file [open $build/eco/changed.txt a]
  foreach name $changed {
    puts $file $name
  }
  close $file
  puts $report "$mode: $added cells added, $resized resized"
  puts $report "\n$mode constraints, after repair (new nets without parasitics)"
  report_corners $report
  flush $report
}

switch $step {
  shift {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $build/eco/routed.spef
    foreach corner $corners {
      read_spef -corner $corner $build/eco/routed.spef
    }
    set ::clock_tree_built 1
    read_sdc flow/constraints/atu_shift.sdc
    set_propagated_clock [all_clocks]
    close [open $build/eco/changed.txt w]
    remove_fillers
    repair_and_legalize shift
    write_db $build/eco/shift.odb
  }
  func {
    foreach corner $corners {
      read_spef -corner $corner $build/eco/routed.spef
    }
    read_constraints
    set_propagated_clock [all_clocks]
    repair_and_legalize func
    write_db $build/eco/func.odb
  }
  route {
    read_constraints
    set_propagated_clock [all_clocks]
    set file [open $build/eco/changed.txt]
    set names [split [string trim [read $file]] \n]
    close $file
    global_route -start_incremental
    set nets [dict create]
    foreach name $names {
      if {$name eq ""} continue
      set instance [$block findInst $name]
      if {$instance eq "NULL"} {
        error "$name, listed in $build/eco/changed.txt, is not in the database"
      }
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts $report [format "\nroute: %d new or resized cells, %d nets routed again" [llength $names] [dict size $nets]]
    flush $report
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    place_fill
    file delete -force $reports/eco_drc.rpt
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    global_connect
    set markers [count_markers $reports/eco_drc.rpt]
    puts $report "\nDetailed route of the ECO: $markers DRC markers"
    if {$markers} {
      write_db $build/route/5_2_eco_drc.odb
      close $report
      error "$markers DRC markers after the ECO's detailed routing, see $reports/eco_drc.rpt"
    }
    write_db $build/route/5_2_eco.odb
  }
}
close $report
