set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# SLOW CORNER
foreach flavour {LVT RVT SLVT} {
  foreach file [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]] {
    read_liberty $file
  }
}
read_liberty $::env(TOP_ABSTRACT_DIR)/atu_partition_slow.lib
read_db $build/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
read_sdc flow/constraints/atu_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/top/layers.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

set scan_cell SDFHx1_ASAP7_75t
set latch_cell DLLx1_ASAP7_75t_L
set chains 16
set band 5.0                     ;# um, width of the strips a chain runs up and down in turn

# CLOCK DOMAINS
# Each flop belongs to the tree of the clock mux it hangs below, through buffers and clock gates.
proc mux_output {block prefix} {
  foreach instance [$block getInsts] {
    if {[string match ${prefix}/* [$instance getName]] && [string match AO21* [[$instance getMaster] getName]]} {
      return [[$instance getFirstOutput] getNet]
    }
  }
  error "no clock mux below $prefix"
}

proc clock_sinks {root} {
  set sinks {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        set master [$instance getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend sinks $instance
        } elseif {[$instance getFirstOutput] ne "NULL"} {
          lappend next [[$instance getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

set core_clock [mux_output $block u_core_clock_mux]
set apb_clock [mux_output $block u_apb_clock_mux]

# SCAN FLOPS
# odb cannot swap masters with different pins, so each flop is rebuilt in place as a scan flop of the same Vt
# and name. The reset synchronizers' flops have an asynchronous reset and no scan twin, and stay out.
set scan_enable [[[$block findInst u_partition_0] findITerm scan_en] getNet]
set domains {}
foreach domain {core apb} root [list $core_clock $apb_clock] {
  foreach instance [clock_sinks $root] {
    set master [$instance getMaster]
    if {[string match DFFASRHQN* [$master getName]]} continue
    if {![regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      error "[$instance getName]: [$master getName] has no scan twin"
    }
    set name [$instance getName]
    set location [$instance getLocation]
    set orient [$instance getOrient]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$instance findITerm $pin] getNet]
    }
    odb::dbInst_destroy $instance

    set flop [odb::dbInst_create $block [$db findMaster ${scan_cell}_$vt] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    dict lappend domains $domain $flop
  }
}
set left [lmap instance [$block getInsts] {
  if {![string match DFFHQN* [[$instance getMaster] getName]]} continue
  $instance getName
}]
if {[llength $left]} {
  error "[llength $left] flops outside both clock trees: [lrange $left 0 4]"
}
puts "scan flops: [llength [dict get $domains core]] core, [llength [dict get $domains apb]] APB"

# ORDER
# A synchronizer's flops stay together, first stage ahead, so that no chain and no segment ends on a first
# stage. Each group then moves as one element at its first stage's place.
proc group_key {instance} {
  set name [$instance getName]
  if {[regexp {^(.*_sync)/} $name -> prefix]} {
    return $prefix
  }
  return $name
}

proc elements {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [group_key $flop] $flop
  }
  set result {}
  dict for {key members} $groups {
    set members [lsort -command {apply {{a b} {
      expr {[string match */first_stage* [$b getName]] - [string match */first_stage* [$a getName]]}
    }}} $members]
    lassign [[lindex $members 0] getLocation] x y
    lappend result [list $members $x $y]
  }
  return $result
}

# Strips of one band width in x, run in alternate directions in y.
proc serpentine {elements band} {
  set strips {}
  foreach element $elements {
    dict lappend strips [expr {int([lindex $element 1] / $band)}] $element
  }
  set order {}
  set upward 1
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach element [lsort -integer -index 2 $direction [dict get $strips $strip]] {
      lappend order {*}[lindex $element 0]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# The core flops are cut into sixteen slices of equal count from west to east, so that chain k runs through
# the slice nearest column k/4, which holds partition k/2.
set core_elements [lsort -integer -index 1 [elements [dict get $domains core]]]
set count [llength $core_elements]
set band_dbu [expr {round($band * $dbu)}]

# The APB flops sit near the APB pins in the middle channel, and go ahead of the chain whose scan_in pin is
# nearest to them.
set apb_elements [elements [dict get $domains apb]]
set apb_x 0.0
set apb_y 0.0
foreach element $apb_elements {
  set apb_x [expr {$apb_x + [lindex $element 1] / double([llength $apb_elements])}]
  set apb_y [expr {$apb_y + [lindex $element 2] / double([llength $apb_elements])}]
}
set apb_chain 0
set nearest ""
for {set k 0} {$k < $chains} {incr k} {
  set box [[$block findBTerm "scan_in\[$k\]"] getBBox]
  set distance [expr {abs([$box xCenter] - $apb_x) + abs([$box yCenter] - $apb_y)}]
  if {$nearest eq "" || $distance < $nearest} {
    set nearest $distance
    set apb_chain $k
  }
}

# LOCKUP LATCHES
# A latch open on the low phase of the launching clock holds the last bit of a segment for half a cycle, so a
# later clock at the next segment cannot capture the new bit. It sits between the APB and the core flops, and
# ahead of each partition, whose tree is its own. The path from a latch into a partition has half a cycle in
# func timing, because the partition's view times scan_in whatever scan_en is, so that latch is placed at the
# partition's pin.
proc lockup_latch {block master clock_net name location} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# STITCHING
# The RTL joins scan_in[k] to the partition's chain. Its net now ends at the first top flop, and the last element
# drives the partition's pin.
proc stitch {block order previous} {
  foreach instance $order {
    if {[$instance findITerm SI] ne "NULL"} {
      [$instance findITerm SI] connect $previous
      set output QN
    } else {
      [$instance findITerm D] connect $previous
      set output Q
    }
    # A flop's functional output net carries the chain on. Only an output that drives nothing gets a net of
    # its own.
    set previous [[$instance findITerm $output] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$instance getName]_scan"]
      [$instance findITerm $output] connect $previous
    }
  }
  return $previous
}

set latch_master [$db findMaster $latch_cell]
set report [open $reports/scan_chains.txt w]
puts $report [format "%-6s %-14s %6s %6s %s" chain partition flops latches "last top element"]
for {set k 0} {$k < $chains} {incr k} {
  set partition [$block findInst u_partition_[expr {$k / 2}]]
  set partition_pin [$partition findITerm "scan_in\[[expr {2 * ($k % 2)}]\]"]
  set port_net [$partition_pin getNet]
  $partition_pin disconnect

  set order {}
  set latches 0
  if {$k == $apb_chain} {
    set apb_order [serpentine $apb_elements $band_dbu]
    lappend order {*}$apb_order
    lappend order [lockup_latch $block $latch_master $apb_clock scan_lockup_apb_$k [[lindex $apb_order end] getLocation]]
    incr latches
  }
  set slice [lrange $core_elements [expr {$k * $count / $chains}] [expr {($k + 1) * $count / $chains - 1}]]
  set core_order [serpentine $slice $band_dbu]
  lappend order {*}$core_order
  set last [lindex $core_order end]
  lappend order [lockup_latch $block $latch_master $core_clock scan_lockup_$k [lrange [$partition_pin getAvgXY] 1 2]]
  incr latches

  set chain_end [stitch $block $order $port_net]
  $partition_pin connect $chain_end
  if {[string match */first_stage* [$last getName]]} {
    error "chain $k ends on the synchronizer stage [$last getName]"
  }
  puts $report [format "%-6d %-14s %6d %6d %s" $k [$partition getName] [expr {[llength $order] - $latches}] $latches [$last getName]]
}
close $report

# REPAIR
# Scan enable now reaches every flop, and the chains cross the spine. Both are static in func mode, so their case
# analysis is lifted while they are buffered.
detailed_placement
estimate_parasitics -placement
set static_ports [get_ports {scan_mode scan_en mbist_mode}]
unset_case_analysis $static_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $static_ports
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/scan.odb
