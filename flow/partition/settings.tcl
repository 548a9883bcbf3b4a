# FLOORPLAN
set utilization 0.54
set aspect_ratio 0.72            ;# height over width, four partitions across a 2:1 die
set pitch_x 0.432                ;# M3, M5 and site pitches in one
set row_pair 0.54                ;# two rows, so the core ends on a rail of each net
set south_margin 0.27            ;# one free row height under the core
set pin_margin 0.54              ;# from the top row to the pin edge
set macro_master fakeram_256x64
set macro_channel 12.0           ;# between the pin edges of one bank's two macros
set macro_halo 2.0
set tap_distance 25
set pin_layers {M3 M5}
set pin_length 0.3
set pin_track_step 2              ;# one free track between pins on a layer
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# POWER GRID
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# SCAN
set scan_chains 4
set scan_cell SDFHx1_ASAP7_75t
set scan_band 5.0               ;# height of the bands a chain takes in turn

# PLACEMENT
set place_density 0.60
set slvt_limit 0.25

# CLOCK TREE
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5          ;# the platform's clock wire estimate is 51 ohm/um, M5 has 19

# TIMING REPAIR
set setup_margin 20              ;# ps, routing took up to 10 ps from the global route's estimate
set hold_margin 10               ;# ps, the same, and flat timing at the top reads a block's hold a few ps worse

# Every issue input needs about 40 ps of hold at both corners, because its minimum delay counts from the mean clock
# arrival with 5% OCV on both clock paths. The platform bars the delay cells with the other *xp* cells, and we free
# them for hold repair alone, where one replaces three or four BUFx2.
set hold_cells HB*xp67_ASAP7_75t_*

# ROUTING
set global_route_adjustment 0.25
set final_setup_margin 5         ;# ps, for the Vt swap on the routed database
set fill_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}   ;# in each Vt, to match the implants
