source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set view $::env(ABSTRACT_VIEW)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
read_db $::env(PARTITION_ODB)
set block [ord::get_db_block]
file mkdir $::env(ABSTRACT_DIR)

# LEF
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/atu_partition.lef
  exit
}

# LIBERTY OF THIS CORNER
# A session reads one corner only. With several corners loaded, every view gets the slow clock-to-output.
set corner_tag [dict get {slow SS typical TT fast FF} $view]
set flavours {}
foreach instance [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$instance getMaster] getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
foreach flavour [dict keys $flavours] {
  foreach file [lsort [glob $library_dir/asap7sc7p5t_*_${flavour}VT_${corner_tag}_nldm_2*.lib*]] {
    read_liberty $file
  }
}
foreach master [lsort -unique [lmap instance [$block getInsts] {[$instance getMaster] getName}]] {
  if {[string match fakeram* $master]} {
    read_liberty $library_dir/$master.lib
  }
}

# CLOCK
# The clock port gets no driving cell, which write_timing_model would count into every arc. Nor do derates
# go into the model, because the top derates the partition instance itself.
create_clock -name clk -period 1250 [get_ports clk]
set clock_net [[$block findBTerm clk] getNet]
# Propagate only a built tree. An unbuffered clock net would time as one huge wire.
set tree_built 1
foreach pin [get_pins -quiet -of_objects [get_nets [$clock_net getName]]] {
  if {[get_property $pin is_register_clock]} {
    set tree_built 0
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# MODEL
write_timing_model -library_name atu_partition_$view -cell_name atu_partition $::env(ABSTRACT_DIR)/atu_partition_$view.lib
