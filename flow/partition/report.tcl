# TIMING BY CORNER
proc report_corners {channel} {
  puts $channel [format "%-8s %14s %14s %14s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $channel [format "%-8s %11.1f ps %11.1f ps %11.1f ps %11.1f ps" $corner {*}$figures]
  }
}

# CELLS AND UTILIZATION
# Fill and taps are left out of the cell count, and fill out of the utilization.
proc report_area {channel block} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set std_area 0.0
  set macro_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $inst_area}]
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set std_area [expr {$std_area + $inst_area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      incr slvt [string match *_SL [$master getName]]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  puts $channel [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]
  puts $channel [format "Cells %d without taps and fill, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# CLOCK ARRIVALS
# A register's arrival is the mean of its early and late clock latency, as the port budgets count it. Macros and the
# clock gate are no sinks of the tree. Ports that every mode holds by case analysis start no port path.
proc register_arrivals {corner} {
  set late {}
  set early {}
  foreach {side store} {min late max early} {
    set ends [find_timing_paths -scenes $corner -path_delay $side -to [all_registers -data_pins] \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path_end $ends {
      set inst [[$path_end pin] instance]
      set master [[ord::get_db] findMaster [get_name [$inst cell]]]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      dict set $store [get_full_name $inst] [sta::time_sta_ui [$path_end target_clk_delay]]
    }
  }
  return [dict map {name time} $late {expr {($time + [dict get $early $name]) / 2}}]
}

proc report_clock_arrivals {channel held_ports} {
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] in $held_ports ? [continue] : $port}}]
  set port_registers {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  puts $channel [format "%-8s %10s %10s %10s %10s %16s" corner registers mean earliest latest "port registers"]
  foreach corner $::corners {
    set arrivals [register_arrivals $corner]
    set times [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset 0.0
    set counted 0
    dict for {name time} $arrivals {
      if {[dict exists $port_registers $name]} {
        set offset [expr {max($offset, abs($time - $mean))}]
        incr counted
      }
    }
    puts $channel [format "%-8s %10d %7.1f ps %7.1f ps %7.1f ps %6d within %.1f ps" $corner [llength $times] $mean \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $counted $offset]
  }
}
