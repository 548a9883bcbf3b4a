set build $::env(TOP_BUILD)
set reports $build/reports
file mkdir $reports $build/route
source flow/top/corners.tcl
read_db $build/$stage_input
set block [ord::get_db_block]

proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc flow/constraints/atu_func.sdc
  unset_case_analysis [get_ports scan_en]
}
# A stage that times extracted parasitics reads its constraints itself, after the SPEF (defer_constraints): the
# port delays count from the register at the mean clock arrival, which the SDC picks as it is read.
if {![info exists defer_constraints]} {
  read_constraints
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# Fill of the top's rows, decap cells first, in every flavour. It goes in before detailed routing, because the
# decap cells carry M1 shapes that the router must see.
proc place_fill {} {
  set cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}
  filler_placement [concat {*}[lmap flavour {L R SL} {lmap cell $cells {string cat $cell _ASAP7_75t_ $flavour}}]]
  check_placement -verbose
}

# The detailed router's markers. The router writes its report even when it is empty, so a missing report is an
# error; callers remove the old one before routing.
proc count_markers {file} {
  if {![file exists $file]} {
    error "the detailed router wrote no report $file"
  }
  set channel [open $file]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $markers
}
