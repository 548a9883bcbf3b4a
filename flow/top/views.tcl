set build $::env(TOP_BUILD)
set views $::env(TOP_VIEW_DIR)
set view $::env(VIEW)
file mkdir $views

# LEF
if {$view eq "lef"} {
  read_db $build/final/6_final.odb
  write_abstract_lef -bloat_occupied_layers $views/atu.lef
  exit
}

# LIBERTY OF THIS CORNER
# A session reads one corner only, because with several corners loaded the fast view gets the slow delays.
if {$view in {slow typical fast}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  set process [dict get {slow SS typical TT fast FF} $view]
  set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
  foreach flavour {LVT RVT SLVT} {
    dict for {family date} $library_dates {
      read_liberty [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty $::env(TOP_ABSTRACT_DIR)/atu_partition_$view.lib
  read_db $build/final/6_final.odb
  read_spef $build/final/6_final.spef
  read_sdc flow/top/views.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name atu_$view -cell_name atu $views/atu_$view.lib
  exit
}

# SDC OF THIS MODE
# The timer writes back what it read, so the hand-off SDC sources nothing and names the reference pins that the
# port budgets chose on this layout.
source flow/top/corners.tcl
read_db $build/final/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $build/final/6_final.spef
}
set ::clock_tree_built 1
tee -variable messages [list read_sdc flow/constraints/atu_$view.sdc]
if {[string match "*WARNING*" $messages]} {
  error "atu_$view.sdc: warnings while reading, see above"
}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/atu_$view.sdc
