set stage_input floorplan/2_2_floorplan.odb
set mode flow
source flow/partition/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the partition's supply pins, which the top's M7 straps land on.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The core's M5 straps run over the macros and drop onto their M4 supply bars.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supply_pins $block

write_db $build/floorplan/2_3_pdn.odb
