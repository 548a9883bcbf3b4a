# The slow and fast corners of the top's timing stages (clock tree, routing, ECO, final): the kit's three
# flavours and the partition's view of each corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# The fast corner has two releases of some families, and only the first is read.
set corners {slow fast}
set library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach flavour {LVT RVT SLVT} {
    dict for {family date} $library_dates {
      read_liberty -corner $corner [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${process}_nldm_${date}.lib*]
    }
  }
  read_liberty -corner $corner $::env(TOP_ABSTRACT_DIR)/atu_partition_$corner.lib
}

# SLACK BY CORNER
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
