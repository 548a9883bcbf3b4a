# PORT REGISTER CLOCKS
# Sign-off keeps every register on the request and return ports within port_skew_limit of the mean clock arrival
# of the top's registers (partitions and SRAMs aside) at each corner.
set port_skew_limit 62.5
set port_skew_target 55.0
# A register's clock latency as the budgets take it: midway between the early and the late arrival of the rising
# edge at its clock pin.
proc clock_latency {corner pin} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.-]+):([0-9.-]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in the $corner corner:\n$text"
  }
  return [expr {($early + $late) / 2.0}]
}
# The signed distance from the mean at the corner where it is largest, for one clock pin.
proc port_skew {pin} {
  set worst 0.0
  foreach corner $::corners {
    set skew [expr {[clock_latency $corner $pin] - [dict get $::mean_arrival $corner]}]
    if {abs($skew) > abs($worst)} {
      set worst $skew
    }
  }
  return $worst
}
# Sets mean_arrival by corner, top_clock_pins, and port_pins and port_sta, which give each port register's
# signed distance from the mean and its timer pin, keyed by the database's instance and pin name.
proc find_port_registers {} {
  global corners mean_arrival top_clock_pins port_pins port_sta
  set mean_arrival [dict create]
  foreach corner $corners {
    dict set mean_arrival $corner [mean_clock_arrival clk $corner]
  }
  set top_clock_pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    if {[string match u_partition_* [get_full_name $pin]]} continue
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} continue
    lappend top_clock_pins $pin
  }
  set port_cells [dict create]
  foreach cell [concat \
      [get_fanout -from [get_ports {req_* rst_n} -filter "direction == input"] -endpoints_only -only_cells] \
      [get_fanin -to [get_ports {req_ready ret_*}] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  set port_pins [dict create]
  set port_sta [dict create]
  foreach pin $top_clock_pins {
    if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
      set iterm [sta::sta_to_db_pin $pin]
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      dict set port_pins $key [port_skew $pin]
      dict set port_sta $key $pin
    }
  }
}
