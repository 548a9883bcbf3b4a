set odb $::env(IR_ODB)
set spef $::env(IR_SPEF)
set sdc $::env(IR_SDC)
set table_file $::env(IR_TABLE)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
source $platform/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT RVT SLVT} {
  dict for {family date} $library_dates {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_${date}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# DESIGN
read_db $odb
set block [ord::get_db_block]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $sdc

# MARCH C- ACTIVITY
# The controllers and the macro wrappers work every cycle. Their pins are taken to toggle every other cycle, and
# every other data pin is held. The clock tree runs at the clock's own rate.
set_power_activity -global -activity 0.0
set active_pins {}
foreach inst [get_cells *] {
  if {[regexp {^(u_mbist|u_mbist_control|u_sram_[0-9]+_[0-9]+)/} [string map {\\ {}} [get_full_name $inst]]]} {
    lappend active_pins {*}[get_pins -of_objects $inst]
  }
}
if {![llength $active_pins]} {
  error "no controller or wrapper pins found"
}
set_power_activity -pins $active_pins -activity 0.5 -duty 0.5
puts "IR ACTIVE PINS [llength $active_pins]"

# TABLE
# Each SRAM macro is taken at 3 mW, the specification's figure for an access every cycle, whatever its Liberty
# says. A partition instance at the top gets its power from the partition's own table later.
set macro_watts 3.0e-3
set macro_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    lappend macro_cells [$master getName]
  }
}
set table [open $table_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  if {$cell in $macro_cells} {
    set power [list 0.0 0.0 0.0 $macro_watts]
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
}
close $table
