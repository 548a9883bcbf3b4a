set odb $::env(IR_ODB)
set load $::env(IR_LOAD)
set scale $::env(IR_SCALE)
set limit_pct $::env(IR_LIMIT_PCT)
set out $::env(IR_OUT)

# SUPPLY
# Static drop is taken at the typical corner's 0.7 V, the corner of the workload's power.
set supply_volts 0.7

# DESIGN
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
if {[info exists ::env(IR_EDIT)] && $::env(IR_EDIT) ne ""} {
  source $::env(IR_EDIT)
}

# LAYER RESISTANCE
# The technology LEF gives M8, M9 and V9 no resistance. They take the values of M7 and V8, which have the same
# width rules.
foreach {layer_name ohms} {M8 0.401 M9 0.401 V9 6.3} {
  set layer [$tech findLayer $layer_name]
  if {$layer ne "NULL" && [$layer getResistance] == 0} {
    $layer setResistance $ohms
    puts "IR NOTE $layer_name resistance set to $ohms ohm"
  }
}

# SUPPLY PINS
# The bterm also holds pin shapes on the rails below, which the solver would take as ideal sources. Only the
# top layer's pin shapes stay pins, and the rest become plain wires of the grid.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set top_level 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  if {$top_level == 0} {
    error "$net_name has no supply pin"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set sources 0
  foreach bterm [$net getBTerms] {
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $wire {*}$shape STRIPE
        if {[$layer getRoutingLevel] == $top_level} {
          lappend kept $shape
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {[llength $kept]} {
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus FIRM
      incr sources [llength $kept]
    }
  }
  set top_layer_name [[$tech findRoutingLayer $top_level] getName]
  puts "IR SOURCES $net_name $sources pin shapes on $top_layer_name"
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
}

# LOAD
# The session reads no Liberty, so the solver takes every instance's power from the table alone.
set watts [dict create]
set table [open $::env(IR_POWER) r]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set watts $name $total
}
close $table

# The table must name the instances of this database, or the power lands on the wrong cells.
set matched 0
set total_watts 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    set power [expr {[dict get $watts $name] * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    set total_watts [expr {$total_watts + $power}]
    incr matched
  }
}
set missing [expr {[dict size $watts] - $matched}]
if {$missing || !$matched} {
  error "$missing of [dict size $watts] instances of the $load power table are not in $odb"
}
set macro_watts 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_watts [expr {$macro_watts + [dict get $watts [string map {\\ {}} [$inst getName]]] * $scale}]
  }
}
puts [format "IR POWER %s total_mw %.3f macro_mw %.3f scale %.2f instances %d" \
  $load [expr {$total_watts * 1e3}] [expr {$macro_watts * 1e3}] $scale $matched]

# STATIC DROP
set failed 0
foreach net_name {VDD VSS} {
  tee -variable report [list analyze_power_grid -net $net_name -source_type FULL -voltage_file $out/$net_name.csv]
  if {![regexp {Worstcase IR drop: *([-0-9.eE+]+)} $report -> drop_volts]} {
    error "no IR report for $net_name"
  }
  set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
  set verdict [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "IR DROP %s %s worst_mv %.2f pct %.3f limit_pct %.3f %s" \
    $load $net_name [expr {$drop_volts * 1e3}] $drop_pct $limit_pct $verdict]
}
set die [$block getDieArea]
puts [format "IR DIE %.3f %.3f" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {$failed} {
  exit 1
}
