# FLOORPLAN
set core_utilization   0.52             ;# cell area over the core less macros and halos
set placed_utilization_band {0.48 0.62} ;# after repair, before the clock tree and hold buffers
set core_aspect        1.15             ;# height over width; a slightly tall slice brings the die near 1.2:1
set core_margin        {1.08 1.08 0.864 0.864}   ;# bottom top left right, um
set die_step           {0.432 2.16}     ;# x and y; keeps rows and M4/M5 tracks in step when the top places the slice

# The macros need 50 ps of hold at every corner, about five buffers on each
# data input, and that area is counted before the core is sized.
set hold_buffers_per_macro_input 5
set hold_buffer_cell   BUFx2_ASAP7_75t_R

# MACROS
set macro_halo         {1.08 1.08}      ;# x y, rows are cut this far from each macro
set macro_pin_clearance 6.0             ;# logic in front of every macro pin edge, um
set middle_rows_height 2.16             ;# rows between the north and south RAMs, um
# Shares of the core width beside the macros, west to east: lane FIFOs, issue
# and counters, then decide, copy and config logic.
set slice_column_shares {0.36 0.28 0.36}

# PINS
set pin_layer          M4
set clock_port         core_clk
# Each group is placed on its edge between two fractions of the edge length, counted from the south.
set pin_groups {
  {west  0.52 0.98 {lane0_*}}
  {west  0.02 0.48 {lane1_*}}
  {east  0.58 0.98 {cfg_req cfg_write cfg_addr* cfg_wdata*}}
  {east  0.44 0.56 {core_rst_n scan_en scan_in* scan_out*}}
  {east  0.02 0.42 {copy_* cfg_ack cfg_rdata* init_done}}
}

# GRID
set grid_script        grid_slice.tcl
set rail_layers        {M1 M2}
set strap_m5           {0.12 0.072 5.4 0.300}    ;# width spacing pitch offset
set strap_m6           {0.288 0.096 5.4 0.513}
set supply_pin_layer   M6

# ROUTING
set routing_layers     M1-M6
set signal_layers      M2-M6
set clock_layers       M4-M6

# TAPS
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# SCAN
set scan_chains        8
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_sync_first    {*meta*}          ;# first stages of synchronizers, never last on a chain
set scan_inverter_cell INVx2_ASAP7_75t_R
set scan_port_buffer   BUFx2_ASAP7_75t_R

# PLACEMENT
set place_density      0.62
set place_seed         1
set place_padding      1               ;# sites
set port_buffer_cell   BUFx4f_ASAP7_75t_R
set repair_slew_margin 10
set repair_cap_margin  10

# VIEWS
set view_corners       {SS FF TT}

# CLOCK TREE
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R   ;# a memory clock pin is 25 fF
set clock_cluster_size 20
set clock_cluster_diameter 20          ;# um
set clock_skew_limit   25              ;# ps; port registers must sit within 30 ps of the mean arrival
set clock_slew_aim     45              ;# ps at SS; sign-off allows 60 at TT

# REPAIR AFTER THE TREE
set setup_margin       10              ;# ps
set hold_margin        15              ;# ps, on top of the macros' own 50 ps hold
set hold_pad_met_ends  1

# GLOBAL ROUTE
set route_adjustment   0.25
set crosstalk_cures    1

# DETAILED ROUTE
set route_end_iteration 64

# ECO AT THE CROSSTALK BOUNDS
set eco_setup_coupling 2               ;# coupling capacitance doubled at the slow corner
set eco_hold_coupling  0               ;# and removed at the fast one
set eco_setup_margin   20              ;# ps
set eco_hold_margin    5               ;# ps

# FINISH
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# one filler set per threshold implant
set empty_gds_cells    {fake.*}        ;# memories with no layout stay as boxes
