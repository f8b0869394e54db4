# LIBRARIES
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set partition_cell prs_engine
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
# SLVT is barred everywhere but in setup repair, which may take any SLVT cell
# that the bars above leave free.
set setup_repair_barred $dont_use
set setup_repair_cells {*/*_ASAP7_75t_SL}
lappend dont_use *_ASAP7_75t_SL

# TIMING
set ocv_late 1.05
set ocv_early 0.95

# FLOORPLAN
set west_strip 24.0
set west_unit u_ingress
# The egress and its logic fill about 1,700 um2 of cells. With a 24 um strip
# the placed design's global route was 3,900 gcell edges short, most of them
# where the egress meets the spine, and the router did not converge. At
# 40 um the placed design is 230 edges short.
set east_strip 40.0
set east_unit u_egress
set west_fence_height 100.0                     ;# centred on the spine
set east_fence_height 100.0
set channel_max 10.0                            ;# between partitions of a row
set spine_height 48.0                           ;# from the busiest cut, columns 2 to 3
set macro_halo 1.08                             ;# rows kept off each partition edge
set row_min_width 14.0                          ;# shorter pieces get no tap
set tap_distance 25

# PINS
set header_pin_span 120.0                       ;# west edge, centred on the spine
set result_pin_span 80.0                        ;# east edge, centred on the spine
set control_pin_span 40.0                       ;# south edge, west of the centre
set edge_pin_layer M4
set south_pin_layer M7

# POWER
set rail_width 0.018
set strap_m5 {0.12 4.32 1.0}                    ;# width, pitch, offset
set strap_m6 {0.288 10.8 2.0}
set strap_m7 {0.544 5.4 2.0}
set strap_m8 {2.0 6.25}                         ;# width, pitch, placed by the bumps
set strap_m9 {2.0 6.25}
set bump_pitch 50.0
set bump_size 16.0
set ir_supply 0.63
set partition_power_density 2.6                 ;# W/mm2, planned
set ir_layer_resistance {M8 8.4e-3 M9 8.9e-3}   ;# the platform leaves both at 0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.3
set congestion_iterations 100
set global_route_options {-allow_congestion}
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# PLACEMENT
set place_density 0.6
set place_seed 1
set fence_reach 200.0                           ;# um, logic cells that join a strip fence
set fence_outside_pins 3                        ;# neighbours outside the fence that are allowed
set fence_passes 8

# REPAIR
set max_wire_length 200
set slew_margin 10
set cap_margin 10
set setup_margin 0
# The flow's constraints hold a few scan paths into the control port that
# no repair can meet. With those the repair took the clock for out of reach
# and downsized 10,000 cells, which then needed 2,500 hold buffers, so cells
# only grow here.
set setup_repair_options {-skip_size_down -skip_buffer_removal}

# SCAN
set scan_enable scan_en
set scan_clock_port scan_clk
set scan_in_port scan_in
set scan_out_port scan_out
set scan_max_length 250
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set sync_first_stage {*stage1*}
set shift_period 5000                           ;# ps
set shift_offsets {0 1250 2500 3750}            ;# ps, rising edge of each group
set edge_spacing_min 1000                       ;# ps, between adjacent groups' edges

# PORTS
set port_buffer BUFx2_ASAP7_75t_R
set south_port_buffers 1                        ;# at the spine edge above the pin, before placement
# Header inputs: ports, port buffer, turning buffer, driver beside the
# register, the sum of the squares of each bit's two legs as placed (um2),
# the legs' layers and their routed length (least and greatest, um). The sum is the predicted balance of setup at SS and hold at
# SS and FF (runs, Release 1.3.1).
set header_wire {hdr_* BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_L 13500 {} {} {}}
set header_wire_routed_hold 1                   ;# hold cells on extracted wires, beside the register

# CLOCK TREE
# Clock wires are estimated as M5, where the tree is routed (19 ohm/um),
# because the platform's 51 ohm/um overstates the insertion delay.
set core_clock_port clk
set control_clock_port cfg_clk
set scan_mode_port scan_mode
set clock_group_prefix u_clock_group
set control_mux_prefix u_cfg_clock_mux
set mux_clock_pin A1                            ;# core clock input of a group mux
set mux_scan_pin B1                             ;# scan clock input
set partition_clock_pin clk
set partition_clock_slew 20.0                   ;# ps, at the partitions' clock pins
set clock_wire_layer M5
# The strongest buffers and clusters of up to 32 registers within 50 um
# keep the trees shallow. With BUFx12 at most and the builder's own
# clusters, group 3's tree was 12 levels deep and every group came to about
# 530 ps at SS, and the 5% derate on that insertion at both ends of a header
# path left the header inputs 3 ps of setup slack.
set trunk_buffer BUFx24_ASAP7_75t_L
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_size 32 -sink_clustering_max_diameter 50}
set clock_max_skew 25                           ;# ps, port registers must sit within 47 ps of the mean
# The builder's default puts a wide rule on every level of the tree here,
# because the partitions cover most of the core. Only the roots get one, to
# leave the strips' tracks to their logic.
set clock_ndr root_only
set trim_cell BUFx2_ASAP7_75t_L                 ;# delay cell in front of a mux
set trim_step 19.0                              ;# ps, one trim cell at the slow corner
set trim_rounds 24
set core_clock_period 888.888                   ;# ps
set group_spread_max 50                         ;# ps, between group insertion delays
set hold_margin 6                               ;# ps
set routed_repair_rounds 3                       ;# on extracted wires after detailed routing
set routed_repair_setup_margin 6                   ;# ps, kept by the hold cells put in on extracted wires
set routed_repair_late_clocks 1                  ;# a narrow miss may clock late registers later
# RVT hold buffers cost 1.9 to 2.0 times their fast-corner delay at the slow
# corner, LVT ones 1.7 to 1.8, and the header inputs pay that in setup.
set hold_repair_barred {*/BUF*_ASAP7_75t_R}
set hold_buffer_names hold*
