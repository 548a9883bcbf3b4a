set stage_input place/3_place.odb
set mode $::env(MODE)
source flow/partition/load.tcl

# GATED CLOCKS
# OpenSTA passes no rising edge through a clock gate whose ENA or SE is held at 1 by case analysis, which leaves
# the registers behind it unclocked in this session. For this check only, a generated clock on the gate's output
# stands in for the clock that passes in silicon.
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set held 0
  foreach pin {ENA SE} {
    if {[sta::pin_sim_logic_value [get_pins $name/$pin]] eq "1"} {
      set held 1
    }
  }
  if {$held} {
    create_generated_clock -name $name/GCLK -source [get_ports clk] -combinational [get_pins $name/GCLK]
  }
}

# CONSTRAINED ENDPOINTS
# check_setup only prints what it finds, so any output fails the mode.
tee -variable setup_messages [list check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
  -no_input_delay -no_output_delay -loops -generated_clocks]
if {[string trim $setup_messages] ne ""} {
  error "$mode: check_setup found the problems above"
}
puts "$mode: constraints match the design and every endpoint is constrained"
