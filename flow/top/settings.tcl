# LIBRARIES
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set partition_cell prs_engine
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# TIMING
set ocv_late 1.05
set ocv_early 0.95

# FLOORPLAN
set west_strip 24.0
set west_unit u_ingress
set east_strip 24.0
set east_unit u_egress
set strip_fence_height 100.0                    ;# each fence, centred on the spine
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

# PLACEMENT
set place_density 0.6
set place_seed 1

# REPAIR
set max_wire_length 200
set slew_margin 10
set cap_margin 10
set setup_margin 0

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
