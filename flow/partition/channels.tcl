# CELL NAMES
proc cell_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# CHANNEL GROUPS
# A new cell whose every load lies in one channel, as a member of its group or a macro beside it, joins that
# group, so that legalization keeps clock and hold buffers beside the macro pins instead of pushing them out of the
# fence. Chains of new cells are followed back from the pins.
# The tree builder's dummy loads drive nothing. They are passed over as loads and join their driver's group
# afterwards, because counted as loads they kept the channel's clock leaves out of it, and legalization stacked
# those leaves at the channel's mouth, where they made the partition's worst IR drop.
proc is_dummy_load {inst} {
  set output [$inst getFirstOutput]
  return [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
}

proc nearest_channel {groups x y} {
  set nearest ""
  set distance 0
  foreach group $groups {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set d [expr {abs([$box xMin] + [$box xMax] - 2 * $x)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $group
      set distance $d
    }
  }
  return $nearest
}

proc join_channels {block known} {
  set groups [lmap group [$block getGroups] {expr {[$group getRegion] eq "NULL" ? [continue] : $group}}]
  set new_cells [lmap inst [$block getInsts] {expr {[dict exists $known [$inst getName]] ? [continue] : $inst}}]
  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $new_cells {
      if {[$inst getGroup] ne "NULL" || [is_dummy_load $inst]} {
        continue
      }
      set net [[$inst getFirstOutput] getNet]
      set target ""
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {![$load isInputSignal] || ([dict exists $new_names [$load_inst getName]] && [is_dummy_load $load_inst])} {
          continue
        }
        if {[[$load_inst getMaster] isBlock]} {
          lassign [$load getAvgXY] found x y
          set group [nearest_channel $groups $x $y]
        } else {
          set group [$load_inst getGroup]
        }
        if {$group eq "NULL" || ($target ne "" && $group ne $target)} {
          set target ""
          break
        }
        set target $group
      }
      if {$target ne "" && ![llength [$net getBTerms]]} {
        $target addInst $inst
        dict incr joined [$target getName]
        set changed 1
      }
    }
  }
  foreach inst $new_cells {
    if {[$inst getGroup] ne "NULL" || ![is_dummy_load $inst]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set driver [[$pin getNet] getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getGroup] ne "NULL"} {
          set target [[$driver getInst] getGroup]
          $target addInst $inst
          dict incr joined [$target getName]
        }
      }
    }
  }

  # A joined cell that overhangs its channel is moved inside first. Legalization left HB4xp67 hold buffers
  # standing 0.41 um from the channel's east edge unplaced (DPL-0017), although the channel was 30% full.
  foreach group $groups {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set cell_area 0.0
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      lassign [$inst getLocation] x y
      set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
      set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
      if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
      }
    }
    set count [expr {[dict exists $joined [$group getName]] ? [dict get $joined [$group getName]] : 0}]
    puts [format "%s: %d new cells joined, %.0f%% of its area filled" [$group getName] $count \
      [expr {100 * $cell_area / (double([$box getDX]) * [$box getDY])}]]
  }
}
