# SHIFT HOLD REPAIR, ahead of global routing
# In scan shift, scan_clk drives the core tree and the APB tree together, so functional paths between them and
# the APB outputs become hold paths of one clock, which the func constraints of the other stages never time.
# Sign-off's shift mode read on the layout of run top-signoff-2, at the slow corner: -176.1 ps from
# u_apb/bist_run to u_mbist_control/u_run_sync/first_stage (the APB tree ends about 240 ps before that register's
# leaf), -79.9 ps at pslverr, prdata[2:0] and pready (the port budgets count from the core tree's mean arrival),
# and up to -20.9 ps from scan_in ports. A session holds one set of constraints here (two modes in one session
# lost the func constraints and stopped hold repair with an assertion in a trial), so this step has a session of
# its own with the shift constraints, on the clock tree stage's database and placement parasitics, and its
# database goes to global routing.
set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports $build/route
source flow/top/corners.tcl
read_db $build/cts.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set ::clock_tree_built 1
read_sdc flow/constraints/atu_shift.sdc
set_propagated_clock [all_clocks]
# The clock tree stage estimated its clock wires on M5, as here.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report [open $reports/shift_hold.txt w]
puts $report "Shift constraints, placement parasitics, before repair"
report_corners $report
close $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/shift_hold.txt

# REPAIR
# The margin covers the loss of hold slack from placement estimates to sign-off's extraction. Shift setup has
# the 10 ns scan period, so it does not bind.
set masters [dict create]
foreach instance [$block getInsts] {
  dict set masters [$instance getName] [[$instance getMaster] getName]
}
set hold_cells HB*xp67_ASAP7_75t_*
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin 40 -max_buffer_percent 10

# PATHS FROM THE APB TREE
# Placement parasitics read these paths' hold well above sign-off's: -83.3 ps against -176.1 ps into
# u_run_sync/first_stage, and -35.2 ps against -79.9 ps at pslverr, because the two trees' wires are estimated
# apart (the core tree's trunk above all). Paths that start on the APB tree and end off it, at a register of
# another tree or at a port, therefore get delay cells until they show a margin of their own, at the endpoint's
# own pin or ahead of the port's buffer. Their func timing has room: the crossing is bounded to one core period
# and the APB ports have 4 ns of 10 ns.
# Paths from the scan_in ports to their chains' first registers get the same margin. This step read them at
# +39.9 ps or more on the layout of run top-signoff-4 and sign-off at -55.5 ps (FF, scan_in[13]): the port's
# long wire is estimated here unbuffered, and global routing's repair later buffers it (two buffers and 0.13 ns
# from the port to u_serializer/issue_index[148]), while the capture leaf of the register tree arrives 176 ps
# after the reference register of the ports' input delay. In the func constraints these paths have only a
# maximum delay of one period, so delay cells cost nothing there.
set apb_margin 130.0
set apb_delay_cell HB4xp67_ASAP7_75t_L
proc tree_instances {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$instance getMaster] getName]]} {
      set output [[$instance getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[tree_instances $output]
      }
    } else {
      lappend found [$instance getName]
    }
  }
  return $found
}
set apb_mux ""
foreach instance [$block getInsts] {
  if {[string match u_apb_clock_mux/* [$instance getName]] && [string match AO21* [[$instance getMaster] getName]]} {
    set apb_mux $instance
  }
}
if {$apb_mux eq ""} {
  error "no APB clock mux"
}
set apb_tree [dict create]
foreach name [tree_instances [[$apb_mux getFirstOutput] getNet]] {
  dict set apb_tree $name 1
}
puts "APB tree: [dict size $apb_tree] registers"
if {[dict size $apb_tree] < 10} {
  error "the APB tree was not traced from [$apb_mux getName]"
}

proc pin_instance {pin} {
  return [[[sta::sta_to_db_pin $pin] getInst] getName]
}

proc apb_paths {} {
  global apb_tree apb_margin
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1       -slack_max $apb_margin] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $start is_port]} {
      if {![string match scan_in* [get_full_name $start]]} continue
    } else {
      if {![dict exists $apb_tree [pin_instance $start]]} continue
      if {![get_property $end is_port] && [dict exists $apb_tree [pin_instance $end]]} continue
    }
    lappend found $end [get_property $path slack]
  }
  return $found
}

set apb_added 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [apb_paths]
  if {![llength $ends]} break
  foreach {end slack} $ends {
    if {[get_property $end is_port]} {
      set driver [[[$block findBTerm [get_full_name $end]] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        error "[get_full_name $end] has no buffer of its own to put delay cells ahead of"
      }
      set pin [get_pins [[$driver getInst] getName]/A]
      set instance [$driver getInst]
    } else {
      set pin $end
      set instance [[sta::sta_to_db_pin $end] getInst]
    }
    lassign [$instance getLocation] x y
    incr apb_added
    puts [format "round %d: %s at %.1f ps, delay cell apb_hold_%d" $round [get_full_name $end] $slack $apb_added]
    insert_buffer -buffer_cell $apb_delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name apb_hold_$apb_added -net_name apb_hold_${apb_added}_net
  }
  estimate_parasitics -placement
}
if {[llength [apb_paths]]} {
  error "paths from the APB tree or the scan inputs still under $apb_margin ps of hold slack after 8 rounds"
}
set_dont_use [get_lib_cells */$hold_cells]
set report [open $reports/shift_hold.txt a]
puts $report "\n$apb_added delay cells on paths from the APB tree and the scan inputs, for a hold margin of $apb_margin ps"
close $report

# Only new and resized cells move.
set fixed {}
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$instance getMaster] getName]} {
    $instance setPlacementStatus LOCKED
    lappend fixed $instance
  }
}
detailed_placement
foreach instance $fixed {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
source flow/top/names.tcl
rename_instance_nets $block
write_db $build/route/5_0_shift_hold.odb

estimate_parasitics -placement
set report [open $reports/shift_hold.txt a]
puts $report "\nAfter repair"
report_corners $report
close $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $reports/shift_hold.txt
