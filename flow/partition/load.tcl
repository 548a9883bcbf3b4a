source flow/partition/settings.tcl
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/${macro_master}.lib

# DESIGN
read_db $build/$stage_input
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
# STA only warns about a constraint that matches nothing, so any warning while the SDC is read stops the stage.
set sdc flow/constraints/atu_partition_$mode.sdc
tee -variable sdc_messages [list read_sdc $sdc]
if {[string match "*WARNING*" $sdc_messages]} {
  error "$sdc: warnings while reading, see above"
}
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SUPPLY PINS
proc check_supply_pins {block} {
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    error "$open_pins supply pins unconnected"
  }
}
