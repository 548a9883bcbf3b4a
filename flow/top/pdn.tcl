set build $::env(TOP_BUILD)
read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top

# RAILS AND STRAPS BELOW M7
# The rails reach M7 through M3 straps and a few M6 straps in the spine. Rails joined straight to M7 would
# put a via stack on every fifth M4 and M6 track at each M7 strap, and those tracks carry the spine's buses.
add_pdn_stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -layer M3 -width 0.09 -spacing 0.162 -pitch 5.4 -offset 2.7

# Spine between the partition rows
set spine_bottom 0
set spine_top $height
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  if {[microns [$box yMax]] < $height / 2} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
}
# The M3 to M6 via stacks carried up to 0.38 mA each at the spine's west end at 21.6 um (VSS, run
# make-signoff-1), the largest share of the top's drop there, so the spine's M6 straps stand at half that pitch.
# Global routing had used 20% of M6 and M5 on that layout.
set spine_strap_pitch 10.8
set spine_straps [expr {int(floor(($spine_top - $spine_bottom) / $spine_strap_pitch))}]
set spine_strap_offset [expr {$spine_bottom - $core_y + ($spine_top - $spine_bottom - ($spine_straps - 1) * $spine_strap_pitch) / 2}]
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch $spine_strap_pitch -offset $spine_strap_offset \
  -number_of_straps $spine_straps -starts_with POWER

# DIE STRAPS
# M7 pairs cross everything at 5.4 um and drop onto the partitions' M6 straps. M8 and M9 pairs run under each
# row and column of bumps, centred on them, so every bump lands on a strap of its own net, and seven more pairs
# run between bumps (see below). The trial grid, with 0.544 um M7 straps at 10.8 um and M8 and M9 pairs under the
# bumps only, dropped 3.3% (VDD) and 4.6% (VSS) at 1.25 times the March C- load, most of it in M7 and above.
# Its M7 straps were then widened to 1.088 um, which breaks the deck's widest M7 (M7.W.2, 640 nm: all 102 straps
# in run top-signoff-2), so the same metal now goes in 0.544 um straps at half the pitch.
add_pdn_stripe -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.16 -starts_with POWER

# M8 and M9 carry no signals, so VDD and VSS straps alternate across them at an eighth of the bump pitch. With
# pairs at a quarter of the pitch, the FP32-add virus with toggling operands dropped VSS 14.2 mV (2.024%) at the
# spine's west end in sign-off (run make-signoff-8), most of it across M8 and M9 to the VSS bumps 50 um away. The
# same layout with this grid read 11.4 mV against 17.7 at 1.25 times that load (runs/top_grid_2.rst).
set bump_pitch 50.0
set bump_strap_width 1.6
set bump_strap_spacing 1.52
set bump_strap_centre [expr {($bump_strap_spacing + $bump_strap_width) / 2}]
set upper_strap_pitch [expr {$bump_pitch / 8}]
set bump_reach [expr {$bump_strap_centre + $bump_strap_width / 2}]

# The bump grid is centred on the die, with as many columns and rows as fit with each bump's strap inside the
# core. From (25, 25) um (run top-signoff-7) the last column stood 54 um from the die's east edge, and the VSS
# drop at 1.25 times the FP32-add load peaked at 2.271% in the southeast corner, 60 um from the nearest VSS bump.
proc first_bump {length core_low core_high pitch reach} {
  set count [expr {int(floor(($core_high - $core_low - 2 * $reach) / $pitch))}]
  return [expr {($length - $count * $pitch) / 2}]
}
set bump_first_x [first_bump $width $core_x [microns [$core xMax]] $bump_pitch $bump_reach]
set bump_first_y [first_bump $height $core_y [microns [$core yMax]] $bump_pitch $bump_reach]
puts [format "bumps: first at (%.2f, %.2f) um" $bump_first_x $bump_first_y]
proc first_strap {bump_first centre pitch core} {
  set first [expr {$bump_first - $centre}]
  while {$first - $pitch >= $core} {
    set first [expr {$first - $pitch}]
  }
  return [expr {$first - $core}]
}
add_pdn_stripe -layer M8 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $upper_strap_pitch \
  -offset [first_strap $bump_first_y $bump_strap_centre $upper_strap_pitch $core_y] -starts_with POWER
add_pdn_stripe -layer M9 -width $bump_strap_width -spacing $bump_strap_spacing -pitch $upper_strap_pitch \
  -offset [first_strap $bump_first_x $bump_strap_centre $upper_strap_pitch $core_x] -starts_with POWER

add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M3}
add_pdn_connect -layers {M3 M6}
add_pdn_connect -layers {M7 M8}

# pdngen's default via arrays between M6 and M7 and between M8 and M9 stand too close for the kit's spacing
# rules, so their cuts are spread.
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -macro -cells atu_partition -name partition
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# COPIES OF STACKS
# Special vias keep their master as a block via where pdngen made one, else as a technology via.
proc via_master {box} {
  set block_via [$box getBlockVia]
  if {$block_via ne "NULL"} {
    return $block_via
  }
  return [$box getTechVia]
}

# A copy of a special via or rectangle, moved shift dbu up
proc copy_up {wire box shift} {
  if {[$box isVia]} {
    lassign [$box getViaXY] x y
    odb::dbSBox_create $wire [via_master $box] $x [expr {$y + $shift}] STRIPE
  } else {
    odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
      [$box xMax] [expr {[$box yMax] + $shift}] STRIPE
  }
}

# SPINE, WEST END
# Sign-off's ir check of run top-signoff-4 read its worst VSS drop (1.913% against 1.8%) at the spine's west end,
# where the request buffer's registers and their clock buffers draw most. On one placement, spine M6 straps at
# 5.4 um cut the drop there by a quarter against 10.8 um (7.3 to 5.6 mV, runs/top_grid_1.rst, V1 and V6), but
# over the whole spine they overflowed global routing where the partitions' outputs cross the spine's edges at
# the first channel (x = 144 um). So a second set of straps lies halfway between the spine's pairs, from
# west_strap_start to west_strap_end only, and none outside the outermost pairs. Each new strap takes the via
# stacks of the strap of its own net one pitch half below, at the same M3 and M7 straps, which also cross it.
# The new straps start 12 um from the die's west edge, so that request and return pins under them (on every second
# M6 track) can leave on their own track first.
set west_strap_start 12.0
set west_strap_end 130.0
set m6 [$tech findLayer M6]
set half_pitch [ord::microns_to_dbu [expr {$spine_strap_pitch / 2}]]
set start_dbu [ord::microns_to_dbu $west_strap_start]
set end_dbu [ord::microns_to_dbu $west_strap_end]
set spine_bottom_dbu [ord::microns_to_dbu $spine_bottom]
set spine_top_dbu [ord::microns_to_dbu $spine_top]
set west_added 0
set west_vias 0
set west_rectangles 0
set stack_layers [list [$tech findLayer M4] [$tech findLayer M5]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires [$net getSWires]
  if {[llength $wires] != 1} {
    error "$net_name has [llength $wires] special wires, the west straps expect one"
  }
  set wire [lindex $wires 0]
  # The spine's M6 straps of this net, by their lower edge.
  set straps [dict create]
  foreach box [$wire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m6} continue
    if {[$box yMin] < $spine_bottom_dbu || [$box yMax] > $spine_top_dbu} continue
    dict set straps [$box yMin] [$box yMax]
  }
  set lows [lsort -integer [dict keys $straps]]
  if {[llength $lows] != $spine_straps} {
    error "found [llength $lows] spine M6 straps of $net_name, expected $spine_straps"
  }
  # A new strap above every strap of this net but the top one.
  foreach low [lrange $lows 0 end-1] {
    set high [dict get $straps $low]
    set new_low [expr {$low + $half_pitch}]
    set new_high [expr {$high + $half_pitch}]
    odb::dbSBox_create $wire $m6 $start_dbu $new_low $end_dbu $new_high STRIPE
    incr west_added
    foreach box [$wire getWires] {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y < $low || $y > $high || [$box xMin] < $start_dbu || [$box xMax] > $end_dbu} continue
      # A stack also holds plain M4 rectangles beside its vias, which pdngen adds to fill the M4 landing; without
      # them every copied stack broke M4.AUX.3 and M4.W.5 in sign-off's drc (1,136 markers each, run
      # make-signoff-2).
      if {[$box isVia]} {
        if {[[[via_master $box] getTopLayer] getRoutingLevel] > 7} continue
        incr west_vias
      } elseif {[lsearch -exact $stack_layers [$box getTechLayer]] >= 0} {
        incr west_rectangles
      } else {
        continue
      }
      copy_up $wire $box $half_pitch
    }
  }
}
puts "spine west end: $west_added M6 straps, $west_vias vias and $west_rectangles M4 and M5 rectangles added from x = $west_strap_start to $west_strap_end um"
if {!$west_added || !$west_vias || !$west_rectangles} {
  error "no M6 strap added at the spine's west end"
}

# MIDDLE CHANNEL
# Of the gaps between the partitions of a row and the core's edges, only the south row's middle channel holds
# rows (see the floorplan stage), and its rails reached M7 only through one M3 strap of each net, which runs up
# to the spine's M6 straps. On the layout of run make-signoff-3, sign-off's ir check read its worst VSS drop
# (1.8177% against 1.8%) at (287.8, 10.5) um, the channel's south end, 90 um from the spine's nearest M6 strap.
# A what-if on that run's final database with 15 M6 straps in the channels took the own IR check at 1.25 times
# the FP32-add load from VSS 2.300% to 2.129%. So every gap that holds rails of a net gets M6 straps of that net
# at the spine's pitch across its width, less gap_margin on each side. Each new strap takes copies of the via
# stacks (M3 to M6, M6 to M7) and the M4 and M5 rectangles of the spine's lowest strap of its net, moved by a
# whole number of pitches, where they stand in the gap and the M3 or M7 strap they land on runs through the new
# strap. A strap that would not reach both an M3 and an M7 strap is left out.
set gap_margin 1.0
set m1 [$tech findLayer M1]
set m3 [$tech findLayer M3]
set m7 [$tech findLayer M7]
set pitch_dbu [ord::microns_to_dbu $spine_strap_pitch]
set margin_dbu [ord::microns_to_dbu $gap_margin]
# The gaps: x extents between the core's edges and the partitions of each row, with the row's y extent.
set rows [dict create]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  dict lappend rows [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}
set gaps {}
dict for {row spans} $rows {
  lassign $row row_low row_high
  set edge [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lappend gaps [list $edge [lindex $span 0] $row_low $row_high]
    set edge [lindex $span 1]
  }
  lappend gaps [list $edge [$core xMax] $row_low $row_high]
}
if {[llength $gaps] != 10} {
  error "expected 10 gaps between the partitions and the core's edges, found [llength $gaps]"
}
# Whether a vertical strap on layer covers the point (x, y).
proc covered {vertical layer x y} {
  foreach strap $vertical {
    lassign $strap strap_layer x0 x1 y0 y1
    if {$strap_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set gap_straps 0
set gap_vias 0
set gap_rectangles 0
set railed_gaps 0
foreach net_name {VDD VSS} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set boxes [$wire getWires]
  # The spine's lowest strap of this net, the net's M3 and M7 straps, and its M1 rails.
  set source_low {}
  set vertical {}
  set rails {}
  foreach box $boxes {
    if {[$box isVia]} continue
    set layer [$box getTechLayer]
    if {$layer eq $m6 && [$box yMin] >= $spine_bottom_dbu && [$box yMax] <= $spine_top_dbu} {
      if {$source_low eq "" || [$box yMin] < $source_low} {
        set source_low [$box yMin]
        set source_high [$box yMax]
      }
    } elseif {($layer eq $m3 || $layer eq $m7) && [$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
      lappend vertical [list $layer [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } elseif {$layer eq $m1} {
      lappend rails [list [$box xMin] [$box xMax] [$box yMin]]
    }
  }
  if {$source_low eq ""} {
    error "no spine M6 strap of $net_name"
  }
  foreach gap $gaps {
    lassign $gap gap_left gap_right row_low row_high
    set left [expr {$gap_left + $margin_dbu}]
    set right [expr {$gap_right - $margin_dbu}]
    set railed 0
    foreach rail $rails {
      lassign $rail x0 x1 y
      if {$x1 > $left && $x0 < $right && $y > $row_low && $y < $row_high} {
        set railed 1
        break
      }
    }
    if {!$railed} continue
    incr railed_gaps
    # The source strap's stack: vias up to M7 and M4 and M5 rectangles across it inside the gap. An M8 strap can
    # cross the source strap, and its vias must not be copied.
    set stack {}
    foreach box $boxes {
      if {[$box isVia]} {
        if {[[[via_master $box] getTopLayer] getRoutingLevel] > 7} continue
        lassign [$box getViaXY] x y
      } elseif {[lsearch -exact $stack_layers [$box getTechLayer]] >= 0} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if {$y < $source_low || $y > $source_high || [$box xMin] < $left || [$box xMax] > $right} continue
      lappend stack $box
    }
    set first [expr {int(ceil(double($row_low + $margin_dbu - $source_low) / $pitch_dbu))}]
    set last [expr {int(floor(double($row_high - $margin_dbu - $source_high) / $pitch_dbu))}]
    for {set k $first} {$k <= $last} {incr k} {
      set shift [expr {$k * $pitch_dbu}]
      set low [expr {$source_low + $shift}]
      set high [expr {$source_high + $shift}]
      set centre [expr {($low + $high) / 2}]
      # The copies that land, and whether they reach M3 and M7.
      set copies {}
      set to_m3 0
      set to_m7 0
      foreach box $stack {
        if {![$box isVia]} {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          if {[covered $vertical $m3 $x $centre]} {
            lappend copies $box
          }
          continue
        }
        lassign [$box getViaXY] x y
        if {[[via_master $box] getTopLayer] eq $m7} {
          if {[covered $vertical $m7 $x $centre]} {
            lappend copies $box
            set to_m7 1
          }
        } elseif {[covered $vertical $m3 $x $centre]} {
          lappend copies $box
          set to_m3 1
        }
      }
      if {!$to_m3 || !$to_m7} continue
      odb::dbSBox_create $wire $m6 $left $low $right $high STRIPE
      incr gap_straps
      foreach box $copies {
        copy_up $wire $box $shift
        if {[$box isVia]} {
          incr gap_vias
        } else {
          incr gap_rectangles
        }
      }
    }
  }
}
puts "gaps with rails: $railed_gaps (of both nets); $gap_straps M6 straps, $gap_vias vias and $gap_rectangles M4 and M5 rectangles added"
if {!$gap_straps || !$gap_vias || !$gap_rectangles} {
  error "no M6 strap added in the gaps between the partitions"
}

# BUMPS
# Bumps sit on the 50 um grid from (bump_first_x, bump_first_y), VDD and VSS alternating in a checkerboard. Each
# becomes a pin on its own net's M9 strap, as long as the 16 um pad above it and cut to the strap's ends.
set bump_pad 16.0
set m9 [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [odb::dbBTerm_create $net $net_name]
  $port setIoType INOUT
  $port setSigType [$net getSigType]
  $net setSpecial
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict set m9_straps $net_name [$box xMin] [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
for {set column 0} {$bump_first_x + $column * $bump_pitch + $bump_reach <= $core_right} {incr column} {
  for {set row 0} {$bump_first_y + $row * $bump_pitch + $bump_reach <= $core_top} {incr row} {
    set x [expr {$bump_first_x + $column * $bump_pitch}]
    set y [expr {$bump_first_y + $row * $bump_pitch}]
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set strap_x [expr {$net_name eq "VDD" ? $x - $bump_strap_centre : $x + $bump_strap_centre}]
    set left [ord::microns_to_dbu [expr {$strap_x - $bump_strap_width / 2}]]
    if {![dict exists $m9_straps $net_name $left]} {
      error "no $net_name strap on M9 under the bump at ($x, $y) um"
    }
    lassign [dict get $m9_straps $net_name $left] strap_bottom strap_top
    set bottom [expr {max([ord::microns_to_dbu [expr {$y - $bump_pad / 2}]], $strap_bottom)}]
    set top [expr {min([ord::microns_to_dbu [expr {$y + $bump_pad / 2}]], $strap_top)}]
    set pin [odb::dbBPin_create [$block findBTerm $net_name]]
    odb::dbBox_create $pin $m9 $left $bottom [ord::microns_to_dbu [expr {$strap_x + $bump_strap_width / 2}]] $top
    $pin setPlacementStatus FIRM
  }
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
