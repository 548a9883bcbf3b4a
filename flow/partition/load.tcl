source flow/partition/settings.tcl
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Stages up to placement name no corners and are timed at the slow corner alone. The macro has a typical view only,
# which every corner reads.
if {![info exists corners]} {
  set corners slow
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach corner $corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT RVT SLVT} {
    dict for {family date} $library_dates {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/${macro_master}.lib
}

# DESIGN
read_db $build/$stage_input
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
# STA only warns about a constraint that matches nothing, so any warning while the SDC is read stops the stage.
# Stages after the clock tree read it again once the tree's delays are known.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[string match "*WARNING*" $messages]} {
    error "$sdc: warnings while reading, see above"
  }
}
if {![info exists sdc]} {
  set sdc flow/constraints/atu_partition_$mode.sdc
}
read_constraints $sdc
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
