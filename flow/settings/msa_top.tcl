# FLOORPLAN
set die_aspect         1.2              ;# width over height

# The outline of the frozen 1.1 RTL, which the chip floorplan holds. Cells
# that need more spine than this width gives fill it past the 50% that sizes
# it.
set die_width          247.104
set top_utilization    0.50             ;# least spine width, from the top's own cells
set placed_utilization_band {0.25 0.62}
set core_margin        {2.16 2.16 0.864 0.864}   ;# bottom top left right, um; keeps the slices on rows and M4 tracks
set port_strip         6.0              ;# rows between the west and east die edges and the slices, um
set slice_channel      10.8             ;# between the north and south slices, um
set slice_grid         {0.432 2.16}     ;# x and y steps for slice origins

# The banks need 50 ps of hold at every corner, about five buffers on each
# data input, and that area is counted before the spine is sized.
set hold_buffers_per_macro_input 5
set hold_buffer_cell   BUFx2_ASAP7_75t_R

# MACROS
set slice_master       msa_slice
set slice_order        {u_slice0 u_slice1 u_slice2 u_slice3}   ;# north-west, south-west, north-east, south-east
set macro_halo         {1.08 1.08}
set macro_pin_clearance 6.0
set bank_span          {0.13 0.90}      ;# share of the core height that the bank columns cover, from the south

# PINS
set pin_layers         {M4 M5}          ;# west and east, north and south
set clock_port         core_clk
# Groups on the north and south edges are placed within the spine, and the
# fractions count from its west end; west and east fractions count from the south.
set pin_groups {
  {west  0.52 0.98 {pipe0_*}}
  {west  0.02 0.48 {pipe1_*}}
  {east  0.52 0.98 {pipe2_*}}
  {east  0.02 0.48 {pipe3_*}}
  {south 0.02 0.98 {enq*}}
  {north 0.02 0.98 {reg_* reg_clk reg_rst_n core_rst_n scan_en scan_in* scan_out*}}
}

# GRID
set grid_script        grid_top.tcl
set rail_layers        {M1 M2}
set strap_m5           {0.12 0.072 5.4 0.300}    ;# width spacing pitch offset
set strap_m6           {0.288 0.096 5.4 0.513}
set strap_m7           {0.544 0.544 10.8 2.0}
set strap_m8           {1.6 1.1 5.4 1.0}
set strap_m9           {1.8 1.2 6.0 6.102}    ;# VDD 1.8 um east of the west slices' centre line
set slice_strap_m7_centre {0.544 0.656 2.4 39.672 2}   ;# VSS, VDD, VSS, VDD 1.2 um apart about the centre
set slice_strap_m7     {0.544 0.656 10.8 3.072}
set slice_strap_m8     {1.6 1.0 5.4 0.485}     ;# a pair over each pair of M6 pins
set bump_pitch         50.0             ;# largest step between bumps of one rail, um
set bump_spread        16.0             ;# pad width, um

# ROUTING
set routing_layers     M1-M7
set signal_layers      M2-M7
set clock_layers       M4-M7

# TAPS
set tap_cell           TAPCELL_ASAP7_75t_R
set tap_distance       25

# SCAN
set scan_chains        8
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFHQx4 SDFHx4}
set scan_sync_first    {*meta*}
set scan_inverter_cell INVx2_ASAP7_75t_R
set scan_port_buffer   BUFx2_ASAP7_75t_R
set scan_start         {u_slice2 scan_out}   ;# the top's segment follows the last slice
set scan_tail_clock    reg_clk               ;# its flops end chain 7 behind a lockup latch
set scan_tail_chain    7
set scan_lockup_cell   DLLx1_ASAP7_75t_R

# PLACEMENT
set place_density      0.70
set place_seed         1
set place_padding      1
set port_buffer_cell   BUFx4f_ASAP7_75t_R
set repair_slew_margin 10
set repair_cap_margin  10

# CLOCK TREE
set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set memory_clock_buffer BUFx12f_ASAP7_75t_R   ;# a memory clock pin is 25 fF
set clock_cluster_size 20
set clock_cluster_diameter 20          ;# um
set clock_skew_limit   25              ;# ps; port registers must sit within 30 ps of the mean arrival
set clock_slew_aim     45              ;# ps at SS; sign-off allows 60 at TT

# Trunk from the north pin down the spine, then an H to the slice clock pins.
set trunk_buffer       BUFx12f_ASAP7_75t_R
set trunk_step         34.0            ;# um between trunk buffers
set h_arm_inset        2.0             ;# um from the slice pins into the spine
set clock_delay_buffer BUFx4f_ASAP7_75t_R
set hierarchy_skew_aim 10              ;# ps between the top's and the slices' mean register arrival
set scan_order_by_tree 1               ;# chains are taken again down the tree once it stands

# REPAIR AFTER THE TREE
set setup_margin       100             ;# ps; the top is to keep +100 ps at SS in sign-off
set hold_margin        15              ;# ps
set hold_pad_met_ends  0

# GLOBAL ROUTE
set route_adjustment   0.15             ;# 0.25 left a track short at the bank pins, where real tracks were free
set crosstalk_cures    0                ;# long nets get no cures by length; the ECO stage repairs at the bounds

# DETAILED ROUTE
set route_end_iteration 64

# ECO AT THE CROSSTALK BOUNDS
set eco_setup_coupling 2               ;# coupling capacitance doubled at the slow corner
set eco_hold_coupling  0               ;# and removed at the fast one
set eco_setup_margin   20              ;# ps
set eco_hold_margin    15              ;# ps; the flat bound read up to 11 ps less at the register file inputs than this stage

# FINISH
set filler_cells       {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}   ;# one filler set per threshold implant

# VIEWS
set view_corners       {SS FF TT}
