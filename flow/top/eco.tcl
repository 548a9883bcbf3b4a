# Post-route ECO of the top: setup and hold repair on the extracted route under the func constraints (shift hold
# is repaired ahead of global routing, in shift_hold.tcl), then a route of the changed nets, all in one session.
# It stands outside the chain to GDS until it has routed the top clean.
#
# Fill goes back in after the ECO's detailed route, and as plain filler cells only, since the decap cells carry
# M1 shapes. The earlier ECO placed fill with decap cells ahead of its route, and the router met 1.24 million
# violations at 10% of its first iteration on the top. Without fill ahead of the route, a trial on the routed
# partition (176 hold cells) came to 301 violations after four iterations in 48 minutes, but the router then
# stopped with DRT-0206 on a net that the repair had not touched (issue_compare[209]).
set stage_input route/5_route.odb
set defer_constraints 1
source flow/top/route_setup.tcl
source flow/top/layers.tcl
file mkdir $build/eco
set report [open $reports/eco.txt w]
set hold_cells HB*xp67_ASAP7_75t_*

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco/routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco/routed.spef
}
read_constraints
set_propagated_clock [all_clocks]
puts $report "Extracted route, func constraints, before repair"
report_corners $report
flush $report

# REPAIR
# Sizing and buffering only. A pin swap, a cloned gate or a removed buffer would change nets of cells that keep
# their master, whose wires stay.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [[$instance getMaster] getName]
}
# Slew and capacitance first: sign-off read 191 pins over the slew limit at SS on the extracted route of run
# make-signoff-1 (output port buffers, the scan enable tree), which the routing stage's estimate had passed.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */$hold_cells]
repair_timing -hold -hold_margin 15 -setup_margin 5
set_dont_use [get_lib_cells */$hold_cells]

# Only new and resized cells are legalized.
set changed {}
set added 0
set resized 0
set locked {}
set present [dict create]
foreach instance [$block getInsts] {
  set name [$instance getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    lappend changed $instance
    incr added
  } elseif {[dict get $before $name] ne [[$instance getMaster] getName]} {
    lappend changed $instance
    incr resized
  } elseif {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
dict for {name master} $before {
  if {![dict exists $present $name]} {
    error "the repair removed $name ($master); the ECO route only routes nets on new and resized cells"
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
puts $report "\n$added cells added, $resized resized"

# ROUTE OF THE CHANGED NETS
set nets [dict create]
foreach instance $changed {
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
puts $report "[dict size $nets] nets routed again"
flush $report
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
file delete -force $reports/eco_drc.rpt
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set markers [count_markers $reports/eco_drc.rpt]
puts $report "Detailed route of the ECO: $markers DRC markers"
if {$markers} {
  write_db $build/route/5_2_eco_drc.odb
  close $report
  error "$markers DRC markers after the ECO's detailed routing, see $reports/eco_drc.rpt"
}

# FILL
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect
source flow/top/names.tcl
rename_instance_nets $block
write_db $build/route/5_2_eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/eco/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco/eco.spef
}
puts $report "\nAfter the ECO, extracted"
report_corners $report
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/eco.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -format full_clock_expanded >> $reports/eco.txt
