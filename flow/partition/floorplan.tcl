set stage_input floorplan/2_1_scan.odb
set mode flow
source flow/partition/load.tcl
set tech [[ord::get_db] getTech]

# OUTLINE
# The area counts the scan netlist's cells and the macros, so scan does not raise the utilization later.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area [expr {$area / $utilization}]

set step_x [expr {round($pitch_x * $dbu)}]
set step_y [expr {round($row_pair * $dbu)}]
set width [expr {int(ceil(sqrt($core_area / $aspect_ratio) * $dbu / $step_x)) * $step_x}]
set height [expr {int(ceil($core_area * $dbu * $dbu / $width / $step_y)) * $step_y}]

# One row is left free at the south edge, because pdngen cannot drop vias onto a rail that lies on the die edge.
# The rows stop short of the pin edge, so the rails' via stacks stay clear of the pins.
set core_y [expr {round($south_margin * $dbu)}]
set core [list 0 [expr {double($core_y) / $dbu}] [expr {double($width) / $dbu}] [expr {double($core_y + $height) / $dbu}]]
set die_height [expr {$core_y + $height + round($pin_margin * $dbu)}]
set die [list 0 0 [expr {double($width) / $dbu}] [expr {double($die_height) / $dbu}]]

initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, cells and macros %.0f um2, utilization %.1f%%" \
  [lindex $die 2] [lindex $die 3] $area [expr {100.0 * $area * $dbu * $dbu / $width / $height}]]

# MACROS
# Each bank's two macros face each other across the channel. Pins are on the master's west edge,
# so the west macro of a pair is mirrored (MY). Both pairs sit on the south edge, away from the pins.
# The first two numbers in a macro's instance path are its bank and its macro within the bank.
set bank_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {([0-9]+)\D+([0-9]+)} [$inst getName] -> bank macro]} {
    error "[$inst getName]: bank and macro number not found in the name"
  }
  dict set bank_macros $bank $macro $inst
}
if {[lsort [dict keys $bank_macros]] ne {0 1}} {
  error "expected banks 0 and 1, found [dict keys $bank_macros]"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [$macro_master_db getWidth]
set macro_height [$macro_master_db getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set m4_pitch [[$tech findLayer M4] getPitchY]
set channel [expr {round($macro_channel * $dbu)}]
set pair_width [expr {2 * $macro_width + $channel}]
if {2 * $pair_width > $width} {
  error "outline too narrow for two macro pairs"
}

set east_edge [expr {($width - $macro_width) / $site_width * $site_width}]
set placements [list \
  0 0 0 MY \
  0 1 [expr {($macro_width + $channel + $site_width - 1) / $site_width * $site_width}] R0 \
  1 0 [expr {($east_edge - $channel - $macro_width) / $site_width * $site_width}] MY \
  1 1 $east_edge R0]
# The macros stand on the first multiple of the M4 pitch above the core edge, so that their pins lie on M4 tracks.
set macro_y [expr {($core_y + $m4_pitch - 1) / $m4_pitch * $m4_pitch}]
foreach {bank macro x orient} $placements {
  set inst [dict get $bank_macros $bank $macro]
  $inst setOrient $orient
  $inst setLocation $x $macro_y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# TAPS AND KEEP-OUTS
# tapcell cuts the rows inside the halo around every macro.
set halo [expr {round($macro_halo * $dbu)}]
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# CHANNELS
# Each channel gets a group of the flops that drive the bank's macro inputs and the few gates between them and
# the pins, found by walking back from the pins through at most three cells. A flop that reaches both banks
# (the BIST pattern, for example) stays outside. The fence keeps every other cell out of the channel from
# legalization on. Hold buffers added later must join the group.
set clock_net [[$block findBTerm clk] getNet]
set channel_cells {}
foreach bank {0 1} {
  set frontier {}
  foreach inst [dict values [dict get $bank_macros $bank]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $clock_net} {
        lappend frontier [$iterm getNet]
      }
    }
  }
  set members {}
  for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
    set next {}
    # Nets are taken in name order. Sorted as object handles, whose values change from run to run, they gave
    # the fence groups another member order in each run, and the placer another placement.
    set unique [dict create]
    foreach net $frontier {
      dict set unique [$net getName] $net
    }
    foreach name [lsort [dict keys $unique]] {
      set net [dict get $unique $name]
      foreach driver [$net getITerms] {
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || [dict exists $members $inst] || [string match TIE* [[$inst getMaster] getName]]} {
          continue
        }
        dict set members $inst 1
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  dict set channel_cells $bank $members
}
foreach inst [dict keys [dict get $channel_cells 0]] {
  if {[dict exists $channel_cells 1 $inst]} {
    dict unset channel_cells 0 $inst
    dict unset channel_cells 1 $inst
  }
}

foreach bank {0 1} {
  set west [[dict get $bank_macros $bank 0] getBBox]
  set east [[dict get $bank_macros $bank 1] getBBox]
  set x0 [expr {[$west xMax] + $halo}]
  set x1 [expr {[$east xMin] - $halo}]
  set top [expr {$macro_y + $macro_height}]
  set region [odb::dbRegion_create $block channel_bank$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $core_y $x1 $top
  set group [odb::dbGroup_create $block channel_bank$bank]
  $region addGroup $group

  set flops 0
  set cell_area 0.0
  foreach inst [dict keys [dict get $channel_cells $bank]] {
    $group addInst $inst
    set master [$inst getMaster]
    incr flops [$master isSequential]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fill [expr {$cell_area / (double($x1 - $x0) * ($top - $core_y))}]
  puts [format "channel of bank %d: %d cells, %d flops, %.0f%% of its area" \
    $bank [dict size [dict get $channel_cells $bank]] $flops [expr {100 * $fill}]]
  if {$fill > 0.7} {
    error "channel of bank $bank too full for legal placement"
  }
}

# PINS
# Pins sit on every other M3 or M5 track of the north edge, clear of the M5 straps.
# Issue lanes take the middle with the clock at the centre, result lanes both ends.
set slots {}
foreach layer_name $pin_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set pin_width [$layer getWidth]
  set keepout [expr {[$layer getSpacing] + $pin_width / 2}]
  set straps {}
  if {$layer_name eq "M5"} {
    set pitch [expr {round([dict get $strap_m5 pitch] * $dbu)}]
    set strap_start [expr {round([dict get $strap_m5 offset] * $dbu)}]
    set strap_span [expr {round((2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]) * $dbu)}]
    for {set x $strap_start} {$x < $width} {incr x $pitch} {
      lappend straps [expr {$x - $keepout}] [expr {$x + $strap_span + $keepout}]
    }
  }
  set tracks [$grid getGridX]
  for {set i 0} {$i < [llength $tracks]} {incr i $pin_track_step} {
    set x [lindex $tracks $i]
    if {$x < $keepout || $x > $width - $keepout} {
      continue
    }
    set blocked 0
    foreach {low high} $straps {
      if {$x > $low && $x < $high} {
        set blocked 1
      }
    }
    if {!$blocked} {
      lappend slots [list $x $layer $pin_width]
    }
  }
}
set slots [lsort -integer -index 0 $slots]

proc lane_pins {lanes kind} {
  set names {}
  foreach k $lanes {
    if {$kind eq "issue"} {
      for {set i 0} {$i < 10} {incr i} {
        lappend names "issue_index\[[expr {10 * $k + $i}]\]"
      }
      foreach bus {issue_operand issue_compare} {
        for {set i 0} {$i < 32} {incr i} {
          lappend names "$bus\[[expr {32 * $k + $i}]\]"
        }
      }
      lappend names "issue_select\[$k\]" "issue_select\[[expr {16 + $k}]\]"
    } else {
      lappend names "result_lane_mask\[$k\]"
      for {set i 0} {$i < 32} {incr i} {
        lappend names "result_data\[[expr {32 * $k + $i}]\]"
      }
    }
  }
  return $names
}
set west_pins [concat [lane_pins {0 1 2 3 4 5 6 7} result] [lane_pins {0 1 2 3 4 5 6 7} issue] \
  {issue_valid issue_phase issue_return issue_op[0] issue_op[1] issue_op[2] issue_op[3] rst_n scan_en}]
set east_pins [concat {mbist_mode mbist_start mbist_done mbist_fail result_valid} \
  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} \
  [lane_pins {8 9 10 11 12 13 14 15} issue] [lane_pins {8 9 10 11 12 13 14 15} result]]

set placed [concat $west_pins clk $east_pins]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the pin edge"
  }
}

set centre [expr {$width / 2}]
set clock_slot 0
foreach slot $slots {
  if {[[lindex $slot 1] getName] eq "M5" && abs([lindex $slot 0] - $centre) < abs([lindex $clock_slot 0] - $centre)} {
    set clock_slot $slot
  }
}
set clock_x [lindex $clock_slot 0]
set west_slots [lmap slot $slots {expr {[lindex $slot 0] < $clock_x ? $slot : [continue]}}]
set east_slots [lmap slot $slots {expr {[lindex $slot 0] > $clock_x ? $slot : [continue]}}]

set assignment [list clk $clock_slot]
foreach {pins side_slots} [list [lreverse $west_pins] [lreverse $west_slots] $east_pins $east_slots] {
  set count [llength $pins]
  set available [llength $side_slots]
  if {$available < $count} {
    error "$count pins but only $available free tracks on one side of the clock"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend assignment [lindex $pins $i] [lindex $side_slots [expr {$i * $available / $count}]]
  }
}

set length [expr {round($pin_length * $dbu)}]
foreach {name slot} $assignment {
  lassign $slot x layer pin_width
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer [expr {$x - $pin_width / 2}] [expr {$die_height - $length}] \
    [expr {$x + $pin_width / 2}] $die_height
  $pin setPlacementStatus FIRM
}
puts "pins: [expr {[llength $assignment] / 2}] on the north edge, clock at [expr {double($clock_x) / $dbu}] um"

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

write_db $build/floorplan/2_2_floorplan.odb
