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
# The session reads no Liberty, so the solver takes every instance's power from the tables alone.
proc read_power_table {file_name} {
  set watts [dict create]
  set table [open $file_name r]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    dict set watts $name $total
  }
  close $table
  return $watts
}

set watts [read_power_table $::env(IR_POWER)]

# A hardened block is taken at the sum of its own table, whatever the level's table gives its instance.
set block_watts [dict create]
if {[info exists ::env(IR_BLOCK_POWER)]} {
  foreach {master_name table_file} $::env(IR_BLOCK_POWER) {
    set block_table [read_power_table $table_file]
    if {![dict size $block_table]} {
      error "$table_file is empty"
    }
    dict set block_watts $master_name [tcl::mathop::+ 0.0 {*}[dict values $block_table]]
    puts [format "IR BLOCK %s %s mw %.3f instances %d" $load $master_name \
      [expr {[dict get $block_watts $master_name] * 1e3}] [dict size $block_table]]
  }
}

# The table must name the instances of this database, or the power lands on the wrong cells.
set matched 0
set total_watts 0.0
set macro_watts 0.0
set spread {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [$inst getMaster]
  if {[dict exists $watts $name]} {
    incr matched
  }
  if {[dict exists $block_watts [$master getName]]} {
    set power [expr {[dict get $block_watts [$master getName]] * $scale}]
    lappend spread $inst $power
  } elseif {[dict exists $watts $name]} {
    set power [expr {[dict get $watts $name] * $scale}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  } else {
    continue
  }
  set total_watts [expr {$total_watts + $power}]
  if {[$master isBlock]} {
    set macro_watts [expr {$macro_watts + $power}]
  }
}
set missing [expr {[dict size $watts] - $matched}]
if {$missing || !$matched} {
  error "$missing of [dict size $watts] instances of the $load power table are not in $odb"
}
puts [format "IR POWER %s total_mw %.3f macro_mw %.3f scale %.2f instances %d" \
  $load [expr {$total_watts * 1e3}] [expr {$macro_watts * 1e3}] $scale $matched]

# BLOCK LOADS
# The top's database holds only the partition's abstract, whose supply pins are its M6 straps. The straps join
# the grid as wires, and the block's power is spread evenly along them in loads 2.7 um apart, the pitch of the
# partition's M5 straps that take the current down. The partition's own grid below M6 has its own share of the
# limit, so it is left out here.
set load_pitch [expr {round(2.7 * $dbu)}]
set load_size [expr {round(0.054 * $dbu)}]
set db [ord::get_db]
foreach {inst power} $spread {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }

    # Straps on the pin's top layer
    set top_level 0
    foreach shape [$iterm getGeometries] {
      set top_level [expr {max($top_level, [[lindex $shape 0] getRoutingLevel])}]
    }
    set layer [$tech findRoutingLayer $top_level]
    set layer_name [$layer getName]
    set wire [odb::dbSWire_create $net ROUTED]
    set points [dict create]
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      if {$shape_layer ne $layer} {
        continue
      }
      odb::dbSBox_create $wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
      set x_centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y_centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      if {[$rect dx] >= [$rect dy]} {
        for {set x [expr {[$rect xMin] + $load_pitch / 2}]} {$x < [$rect xMax]} {incr x $load_pitch} {
          dict set points "$x $y_centre" 1
        }
      } else {
        for {set y [expr {[$rect yMin] + $load_pitch / 2}]} {$y < [$rect yMax]} {incr y $load_pitch} {
          dict set points "$x_centre $y" 1
        }
      }
    }
    if {![dict size $points]} {
      error "[$inst getName] has no $layer_name strap on [$net getName]"
    }
    $iterm disconnect

    # Load cell with both supply pins on that layer
    # The cell is read from a LEF written here. A master made with the odb calls has no cell in the timing
    # network, and the solver crashes on its instances.
    set load_master [$db findMaster ir_load_$layer_name]
    if {$load_master eq "NULL"} {
      set lef_file $out/ir_load_$layer_name.lef
      set lef [open $lef_file w]
      set side [expr {double($load_size) / $dbu}]
      puts $lef "VERSION 5.8 ;\nMACRO ir_load_$layer_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
      foreach {pin use} {VDD POWER VSS GROUND} {
        puts $lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer_name ;"
        puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $pin"
      }
      puts $lef "END ir_load_$layer_name\nEND LIBRARY"
      close $lef
      read_lef -library $lef_file
      set load_master [$db findMaster ir_load_$layer_name]
    }

    # Loads
    set load_watts [expr {$power / [dict size $points]}]
    set pin_name [[$iterm getMTerm] getName]
    set index 0
    foreach point [dict keys $points] {
      lassign $point x y
      set load_cell [odb::dbInst_create $block $load_master ir_load_[$inst getName]_${pin_name}_$index]
      $load_cell setLocation [expr {$x - $load_size / 2}] [expr {$y - $load_size / 2}]
      $load_cell setPlacementStatus FIRM
      [$load_cell findITerm [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]] connect $net
      set_pdnsim_inst_power -inst [$load_cell getName] -power $load_watts
      incr index
    }
    puts [format "IR LOADS %s %s %d on %s, %.4f mw each" [$inst getName] [$net getName] $index $layer_name \
      [expr {$load_watts * 1e3}]]
  }
}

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
