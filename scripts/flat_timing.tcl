set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set started [clock seconds]
file mkdir $reports

# A warning while the netlists, parasitics or constraints are read means that a name matched nothing, so it
# stops the session like an error unless the excuse command accepts it.
proc strict {body {excuse ""}} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code} {
    error $result
  }
  foreach warning [regexp -all -inline -line {^Warning.*$} $messages] {
    if {$excuse eq "" || ![{*}$excuse $warning]} {
      error "stopped on a warning: $warning"
    }
  }
  return $result
}

# HELD CLOCK GATES
# Where case analysis holds an ICG's ENA or SE at 1, the condition on the kit's falling CLK to GCLK arc is met,
# and OpenSTA then drops the unconditional arc, the only one that passes a rising edge. The registers behind the
# gate would go untimed in shift and mbist. Each session reads a copy of the sequential views with that condition
# taken out, so that the clock passes with its own latency, uncertainty and exceptions, none of which a generated
# clock on GCLK would get. A gate held closed still stops the clock.
proc open_clock_gates {library copy} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set gates [regexp -all {clock_gating_integrated_cell :} $text]
  set opened [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {!$gates || $opened != $gates} {
    error "[file tail $library]: $opened conditional GCLK arcs for $gates clock gates"
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# LIBRARIES
# One corner a session, because a session with several corners mixes their clock latencies. The fast corner has
# two releases of some families, and only the first is read. The macro has a typical view only. Message 1212, on
# the kit's timing groups from output pins, is silenced as the platform does in openroad.
sta::suppress_msg 1212
set process [dict get {slow SS fast FF} $corner]
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach flavour {LVT RVT SLVT} {
  dict for {family date} $library_dates {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${date}.lib*]
    if {$family eq "SEQ" && !$::env(FLAT_KIT_CLOCK_GATES)} {
      set library [open_clock_gates $library $reports/[file tail $library]]
    }
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# NETLISTS
# Without -no_black_boxes an unresolved partition would link as an empty box and time clean.
strict {
  read_verilog $::env(FLAT_PARTITION_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -no_black_boxes atu
}
set partitions [lsort -dictionary [lmap instance [get_cells -quiet -filter "ref_name == atu_partition" *] {
  expr {[get_property $instance is_hierarchical] ? [get_full_name $instance] : [continue]}
}]]
if {$partitions ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_partition_ $index}]} {
  error "expected u_partition_0 to u_partition_7 as linked atu_partition instances, found: $partitions"
}

# PARASITICS
# A partition output that the top leaves open has no net outside, so the SPEF's port joins none.
proc open_partition_output {warning} {
  if {![regexp {^Warning 1655: .*, (\S+) not connected to net (u_partition_\d+)/(\S+)\.$} $warning -> port instance net]} {
    return 0
  }
  set pin [get_pins -quiet $instance/$port]
  return [expr {$port eq $net && [llength $pin] == 1 && [$pin net] eq "NULL"}]
}

# A net named like an instance loses its inner nodes, which the reader takes for the instance's pins.
proc read_parasitics {arguments {excuse ""}} {
  if {[catch {strict {read_spef {*}$arguments} $excuse} message]} {
    if {[regexp {pin (\S+):\d+ not found} $message -> name] && [llength [get_cells -quiet $name]]
        && [llength [get_nets -quiet $name]]} {
      append message "\nnet $name shares its name with an instance, so its SPEF nodes read as pins of the instance"
    }
    error $message
  }
}

# The timer joins a net that crosses a partition pin from the top's part and the partition's part, but only when
# the top's SPEF comes first. Read after a partition's, or a second time, it replaces the joined net by a broken
# part of its own (a partition clock net fell from 38.6 to 6.9 fF of wire in a trial). Each file is read once.
read_parasitics [list $::env(FLAT_TOP_SPEF)]
foreach partition $partitions {
  read_parasitics [list -path $partition $::env(FLAT_PARTITION_SPEF)] open_partition_output
}

# A driver without parasitics is allowed only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation not understood:\n$annotation"
}
set loaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]] == 1} {
    set net [[get_pins $name] net]
    set own 1
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [expr {[llength [get_nets -quiet $name]] ? [get_nets $name] : "NULL"}]
    set own 0
  } else {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] - $own}]
  if {$loads} {
    puts "no parasitics on $name, which drives $loads pins"
    incr loaded
  }
}
if {$loaded || $partial} {
  error "$loaded loaded drivers without parasitics, $partial partly annotated"
}
puts "parasitics: $unannotated drivers without a load and without parasitics"

# CONSTRAINTS
# The analysis settings come first, so that the timing that the SDC's budgets ask for stands. The macro has a
# typical view only, so its own delays get a 10% derate here as in the partition's constraints.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# The port budgets count from the mean clock arrival, which at_mean_arrival takes from the propagated tree and the
# parasitics read above once clock_tree_built is set. Every SDC sets its loads before the first arrival. Sign-off
# at the top leaves the partition out of the mean as a macro, so the partitions' clock pins are cut while the SDC
# is read, and the budgets count from the top's own registers here too.
set partition_clocks [get_pins [lmap partition $partitions {string cat $partition /clk}]]
set_disable_timing $partition_clocks
set ::clock_tree_built 1
strict {read_sdc flow/constraints/atu_$mode.sdc}
unset_disable_timing $partition_clocks
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "no port budget counts from a register's clock arrival"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_name pin_name
  if {[string match u_partition_* $pin_name]} {
    error "the $clock_name budgets count from $pin_name inside a partition"
  }
  puts "FLAT REFERENCE $mode $corner $clock_name $pin_name"
}

# SLACK
# Setup and hold are both judged at both corners.
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {abs($worst) > 1e6} {
    error "no constrained $check path"
  }
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "FLAT %s %s %s wns_ps %.1f tns_ps %.1f %s" [string toupper $check] $mode $corner $worst $total $verdict]

  sta::redirect_string_begin
  report_checks -path_delay $side -format short -sort_by_slack -group_path_count 1
  set text [sta::redirect_string_end]
  if {![regexp -line {^Startpoint: (\S+)} $text -> start_pin] || ![regexp -line {^Endpoint: (\S+)} $text -> end_pin]} {
    error "worst $check path not understood:\n$text"
  }
  puts [format "FLAT PATH %s %s %s slack_ps %.1f from %s to %s" $check $mode $corner $worst $start_pin $end_pin]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} > $reports/${mode}_${corner}_$check.txt
}

# REGISTERS
# A register is timed when a clock reaches its clock pin with the edge that triggers it. A clock gate that passes
# the falling edge alone leaves a register with a clock by name and no timed path, so the clock's name is not
# enough.
proc trigger_edge {vertex} {
  set found ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

set held_gates 0
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} {
      incr held_gates
      break
    }
  }
}

set timed 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [trigger_edge $vertex]
  if {$edge eq ""} {
    error "no clock-to-output arc from [get_full_name $pin]"
  }
  set clocked 0
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
      set clocked 1
    }
  }
  $paths finish
  if {$clocked} {
    incr timed
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
set unclocked [lsort -dictionary $unclocked]
set channel [open $reports/${mode}_${corner}_unclocked.txt w]
foreach name $unclocked {
  puts $channel $name
}
close $channel
foreach name [lrange $unclocked 0 9] {
  puts "unclocked register clock pin $name"
}
puts [format "FLAT REGISTERS %s %s timed %d unclocked %d held_gates %d %s" $mode $corner $timed [llength $unclocked] \
  $held_gates [expr {[llength $unclocked] ? "FAIL" : "PASS"}]]

# CLOCK ARRIVALS
# The early and late arrival at each register's clock pin of a rising edge at the clk port. Flops and latches are
# grouped by level, and the macros' clock pins are kept apart.
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge_time [[sta::find_clock clk] time rise]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
          dict lappend found $side [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
        }
      }
      $paths finish
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} {
    error "no propagated clk arrival at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

proc report_group {corner group arrivals} {
  set early [lmap pair $arrivals {lindex $pair 0}]
  set late [lmap pair $arrivals {lindex $pair 1}]
  set spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  puts [format "FLAT ARRIVAL %s %s registers %d early_ps %.1f %.1f late_ps %.1f %.1f spread_ps %.1f" $corner $group \
    [llength $arrivals] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $spread]
  return $spread
}

if {$mode eq "func"} {
  set groups [dict create top {} sram {}]
  set table {}
  foreach partition $partitions {
    dict set groups $partition {}
  }
  foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      set group sram
    } elseif {![regexp {^(u_partition_\d+)/} $name -> group]} {
      set group top
    }
    dict lappend groups $group [clock_arrival $pin]
    lappend table [format "%-14s %8.1f %8.1f  %s" $group {*}[lindex [dict get $groups $group] end] $name]
  }
  set channel [open $reports/${mode}_${corner}_arrivals.txt w]
  puts $channel [format "%-14s %8s %8s  %s" group early late "clock pin"]
  puts $channel [join [lsort $table] "\n"]
  close $channel
  dict for {group arrivals} $groups {
    if {![llength $arrivals]} {
      error "no clk register in $group"
    }
  }

  set registers [concat {*}[lmap group [concat top $partitions] {dict get $groups $group}]]
  set skew [report_group $corner all $registers]
  foreach group [concat top $partitions sram] {
    report_group $corner $group [dict get $groups $group]
  }
  set insertion [tcl::mathfunc::max {*}[lmap pair $registers {lindex $pair 1}]]

  # The budgets count from the top's registers. The mean over every register shows how far the partitions would
  # move them.
  set means {}
  foreach group {all top} {
    set pairs [expr {$group eq "all" ? $registers : [dict get $groups top]}]
    set total [tcl::mathop::+ {*}[lmap pair $pairs {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]]
    lappend means [expr {$total / [llength $pairs]}]
  }
  puts [format "FLAT BUDGET %s clk mean_all_ps %.1f mean_top_ps %.1f" $corner {*}$means]

  # report_clock_skew adds the clock uncertainty and takes out the common path's pessimism.
  set figures {}
  foreach side {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$side
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set start [string first "Clock clk\n" $text]
    if {$start < 0 || ![regexp -line -start $start "^ *(-?\[0-9.\]+) $side skew\$" $text -> figure]} {
      error "report_clock_skew -$side not understood:\n$text"
    }
    lappend figures $figure
  }
  puts [format "FLAT SKEW %s report_clock_skew setup_ps %.1f hold_ps %.1f" $corner {*}$figures]

  # Skew is the spread of the late arrivals over every flop and latch of both levels, judged at every corner.
  # Insertion is the latest arrival, judged at the slow corner only.
  set skew_limit 100.0
  set insertion_limit 595.0
  set clock_pass [expr {$skew <= $skew_limit && ($corner ne "slow" || $insertion <= $insertion_limit)}]
  puts [format "FLAT CLOCK %s insertion_ps %.1f skew_ps %.1f %s" $corner $insertion $skew \
    [expr {$clock_pass ? "PASS" : "FAIL"}]]
  report_clock_latency > $reports/${mode}_${corner}_latency.txt
}

puts "FLAT DONE $mode $corner seconds [expr {[clock seconds] - $started}]"
