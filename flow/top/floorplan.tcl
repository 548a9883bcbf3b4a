set build $::env(TOP_BUILD)
read_db $build/synth/1_synth.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CELLS PER UNIT
set cells {}
set flops {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  set path [split [$instance getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(atu)"}]
  dict incr cells $unit
  dict incr flops $unit [$master isSequential]
}
file mkdir $build/reports
set report [open $build/reports/synth_units.txt w]
puts $report [format "%-24s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $cells]] {
  puts $report [format "%-24s %8d %8d" $unit [dict get $cells $unit] [dict get $flops $unit]]
}
puts $report [format "%-24s %8d %8d" total [tcl::mathop::+ {*}[dict values $cells]] [tcl::mathop::+ {*}[dict values $flops]]]
close $report

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# PARTITIONS
set partitions [lsort -dictionary [lmap instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "atu_partition"} continue
  $instance getName
}]]
if {[llength $partitions] != 8} {
  error "expected eight atu_partition instances, found [llength $partitions]"
}
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Partition origins sit on the 0.432 um grid in x (M3, M5 and site pitch), so that their pins land on the
# top's tracks. The y grid of 2.16 um is a multiple of the row height and of the M2 and M4 pitches. M6 is left
# out because it would take 8.64 um, and no top wire meets a partition on M6.
set x_grid 0.432
set y_grid 2.16
if {abs($partition_width / $x_grid - round($partition_width / $x_grid)) > 1e-6} {
  error "partition width $partition_width um is not a multiple of $x_grid um"
}

# SPINE HEIGHT
# Horizontal bits in the spine: the broadcast issue bus once, every partition's select bits, one result bus.
set broadcast_bits 0
set select_bits 0
set result_bits 0
foreach name $partitions {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getNet] eq "NULL"} continue
    set pin [[$term getMTerm] getName]
    if {[string match issue_select* $pin]} {
      incr select_bits
    } elseif {$name eq [lindex $partitions 0] && [string match issue_* $pin]} {
      incr broadcast_bits
    } elseif {$name eq [lindex $partitions 0] && [string match result_* $pin]} {
      incr result_bits
    }
  }
}
set bus_bits [expr {$broadcast_bits + $select_bits + $result_bits}]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set m6_pitch [microns [[$tech findLayer M6] getPitch]]
set tracks_per_micron [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]

# The buses may fill 60% of the M4 and M6 tracks. The global router keeps back 25% on this platform, and the
# spine's own nets and the straps need the rest.
set bus_fill 0.6
set spine_for_buses [expr {$bus_bits / ($tracks_per_micron * $bus_fill)}]

# Request and return pins take every second M4 or M6 track at the spine's west end.
set west_ports [lmap port [$block getBTerms] {
  if {![string match req_* [$port getName]] && ![string match ret_* [$port getName]]} continue
  set port
}]
set spine_for_pins [expr {2.0 * [llength $west_ports] / $tracks_per_micron}]

# Rows stay this far from the partitions, which keeps their pin edges free.
set row_halo 2.16
set spine_height [expr {max($spine_for_buses, $spine_for_pins + 2 * $row_halo)}]
puts "spine: $broadcast_bits broadcast, $select_bits select and $result_bits result bits need\
  [format %.1f $spine_for_buses] um, [llength $west_ports] west pins need [format %.1f $spine_for_pins] um"

# DIE
# Channels start at 10 um and edge gaps at 5 um. Whichever side falls short of the 2:1 outline takes the rest:
# the spine in height, or the channels up to 12 um and then the side gaps in width.
set edge_gap 5.0
set channel 10.0
set channel_limit 12.0
set south_gap [snap_up $edge_gap $y_grid]
set spine_bottom [expr {$south_gap + $partition_height}]
set north_row_y [snap_up [expr {$spine_bottom + $spine_height}] $y_grid]
set height [snap_up [expr {$north_row_y + $partition_height + $edge_gap}] $y_grid]
set width [expr {4 * $partition_width + 3 * $channel + 2 * $edge_gap}]
if {$width > 2 * $height} {
  set height [snap_up [expr {$width / 2}] $y_grid]
  set north_row_y [expr {floor(($height - $edge_gap - $partition_height) / $y_grid) * $y_grid}]
}
set width [expr {2 * $height}]
set spare [expr {$width - 4 * $partition_width - 2 * $edge_gap}]
set channel [expr {floor(min($channel_limit, $spare / 3) / $x_grid) * $x_grid}]
set west_gap [expr {floor(($width - 4 * $partition_width - 3 * $channel) / 2 / $x_grid) * $x_grid}]
set spine_top $north_row_y
puts "die [format %.3f $width] x [format %.3f $height] um, partition [format %.3f $partition_width] x\
  [format %.3f $partition_height] um, channel [format %.3f $channel] um, west gap [format %.3f $west_gap] um,\
  spine [format %.3f [expr {$spine_top - $spine_bottom}]] um"

# The core corner sits on the x grid and on a row boundary, in phase with the M2 tracks.
set core_x [snap_up $edge_gap $x_grid]
set core_y [snap_up $edge_gap 0.27]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $core_x $core_y [expr {$width - $core_x}] [expr {$height - $core_y}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROWS
# Rows are kept in the spine, and in the middle channel of the south row for the buffers of the pins below it.
set row_bottom [expr {$spine_bottom + $row_halo}]
set row_top [expr {$spine_top - $row_halo}]
set middle_channel_left [expr {$west_gap + 2 * $partition_width + $channel + $row_halo}]
set middle_channel_right [expr {$west_gap + 2 * $partition_width + 2 * $channel - $row_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [microns [$box yMin]]
  if {$bottom >= $row_bottom - 1e-6 && [microns [$box yMax]] <= $row_top + 1e-6} continue
  if {[microns [$box yMax]] <= $row_bottom + 1e-6} {
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set first_site [expr {int(ceil(($middle_channel_left - $core_x) / $site_width - 1e-6))}]
    set sites [expr {int(floor(($middle_channel_right - $core_x) / $site_width + 1e-6)) - $first_site}]
    odb::dbRow_create $block [$row getName]_channel $site \
      [ord::microns_to_dbu [expr {$core_x + $first_site * $site_width}]] [$box yMin] \
      [$row getOrient] HORIZONTAL $sites [$row getSpacing]
  }
  odb::dbRow_destroy $row
}

# PARTITION PLACEMENT
# Partition 2c sits in column c of the south row, R0, and partition 2c+1 above it, MX, so that both pin edges
# face the spine.
foreach name $partitions {
  regexp {(\d+)$} $name -> index
  set column [expr {$index / 2}]
  set x [expr {$west_gap + $column * ($partition_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $south_gap] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $north_row_y] -orientation MX -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# PINS
# A pin is one wire wide and reaches 0.4 um into the die, enough for the minimum area. Its centre is moved to
# the nearest track of its layer, because the router cannot reach a pin that no track crosses (DRT-0255 on clk).
proc place_edge_pin {name layer edge position} {
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set target [ord::microns_to_dbu $position]
  set nearest [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($nearest - $target)} {
      set nearest $track
    }
  }
  set position [ord::dbu_to_microns $nearest]
  if {$edge eq "west"} {
    place_pin -pin_name $name -layer $layer -location [list 0.2 $position] -pin_size [list 0.4 $width]
  } else {
    place_pin -pin_name $name -layer $layer -location [list $position 0.2] -pin_size [list $width 0.4]
  }
}

# Request and return pins alternate between M4 and M6 in bit order, each layer's share in proportion to its
# tracks.
set west_names [lsort -dictionary [lmap port $west_ports {$port getName}]]
set m4_count [expr {int(ceil([llength $west_names] * (1.0 / $m4_pitch) / $tracks_per_micron))}]
set m6_count [expr {[llength $west_names] - $m4_count}]
set pin_span [expr {$spine_top - $spine_bottom - 2 * $row_halo}]
set m4_step [expr {floor($pin_span / $m4_count / $m4_pitch) * $m4_pitch}]
set m6_step [expr {floor($pin_span / $m6_count / $m6_pitch) * $m6_pitch}]
if {$m4_step < 2 * $m4_pitch || $m6_step < 2 * $m6_pitch} {
  error "the spine is too low for [llength $west_names] pins at the west edge"
}
set m4_next [expr {$spine_bottom + $row_halo}]
set m6_next [expr {$spine_bottom + $row_halo}]
set index 0
foreach name $west_names {
  if {$index % 2 == 0 && $m4_count > 0 || $m6_count == 0} {
    place_edge_pin $name M4 west $m4_next
    set m4_next [expr {$m4_next + $m4_step}]
    incr m4_count -1
  } else {
    place_edge_pin $name M6 west $m6_next
    set m6_next [expr {$m6_next + $m6_step}]
    incr m6_count -1
  }
  incr index
}

# APB, scan and mbist_mode pins sit on M7, two tracks apart, centred on the middle channel. pclk goes in the
# middle of the row. First in its bit order, it stood 32 nm inside u_partition_2's east edge, where its net, held
# to M6 and M7 as a clock, turned east on M6 over the partition's edge and left a short that the detailed router
# could not remove (run top-signoff-7, first route).
set m7_pitch [microns [[$tech findLayer M7] getPitch]]
set south_names [lsort -dictionary [lmap port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^(p|scan_|mbist_mode)} $name] || $name in {scan_clk pclk}} continue
  set name
}]]
set south_names [linsert $south_names [expr {[llength $south_names] / 2}] pclk]
set south_step [expr {2 * $m7_pitch}]
set south_x [expr {($middle_channel_left + $middle_channel_right - [llength $south_names] * $south_step) / 2}]
foreach name $south_names {
  place_edge_pin $name M7 south $south_x
  set south_x [expr {$south_x + $south_step}]
}

# The core reset belongs to the request link. The clock enters at the southwest corner, in the west gap, so
# that its trunk runs straight up to the spine. scan_clk sits ten tracks east of it, because both meet at the
# core clock mux, the root of the core tree, and the clock's wide root wire needs the room.
place_edge_pin rst_n M4 west [expr {$spine_bottom + $row_halo / 2}]
place_edge_pin clk M7 south [expr {$west_gap / 2}]
place_edge_pin scan_clk M7 south [expr {$west_gap / 2 + 10 * $m7_pitch}]

set unplaced [lmap port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] ne "NONE"} continue
  $port getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# CORE CLOCK MUX
# The mux is the root of the core tree, so it is fixed at the spine's west end, where the trunk from the clock
# pin arrives. Left to the placer it joins scan_clk and scan_mode at the south edge, 300 um from the clock pin.
# Sign-off's ir check of run top-signoff-5 read the worst VSS drop (1.836% against 1.8%) at this mux, then at
# x = 6 um, where the grid feeds the rows from the east only and the spine's second M6 straps (pdn.tcl, west end)
# have not begun. The mux now starts 2 um inside those straps' west end.
set root_x_min 14.0
set root_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $row_bottom - 1e-6} continue
  if {$root_row eq "" || [$box yMin] < [[$root_row getBBox] yMin]} {
    set root_row $row
  }
}
set row_box [$root_row getBBox]
set taken {}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[$instance isPlaced] && [$box yMin] == [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set site_dbu [[$root_row getSite] getWidth]
set x [$row_box xMin]
set x [expr {$x + int(ceil(double([ord::microns_to_dbu $root_x_min] - $x) / $site_dbu)) * $site_dbu}]
foreach instance [$block getInsts] {
  if {![string match u_core_clock_mux/* [$instance getName]]} continue
  set cell_width [[$instance getMaster] getWidth]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval left right
    if {$x + $cell_width > $left && $x < $right} {
      set x $right
    }
  }
  $instance setOrient [$root_row getOrient]
  $instance setLocation $x [$row_box yMin]
  $instance setPlacementStatus FIRM
  set x [expr {$x + $cell_width}]
}

write_db $build/floorplan.odb
