# LIBRARIES
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set macro_cells {fakeram_256x64 fakeregfile_64x64}

# Scan flops only come in the QN form, so plain flops with Q (DFFHQx4) are
# barred, as are flops with an asynchronous control and latches, which have
# no scan twin. The smallest sizes crowd the pins.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
# SLVT stays barred. With it freed for setup repair, the partition took 29
# SLVT cells for 0.3 ps at route.
lappend dont_use *_ASAP7_75t_SL

# TIMING
set ocv_late 1.05
set ocv_early 0.95
set clock_port clk

# FLOORPLAN
set utilization 0.53
set layout_growth 1.19                           ;# cell area, scan netlist to routed (taps, tree, repair, hold)
set utilization_tolerance 0.03                  ;# placed design against the target
set aspect_ratio 1.83                           ;# core width over height
set core_margin 2.16                            ;# die edge to core, a multiple of 0.27 and 0.048
set core_size {145.908 80.19}                   ;# release 1.2's core, kept for the grade
set spine_edge bottom
set macro_halo 1.08                             ;# rows kept off each macro edge
set pin_layer M5
set pin_groups {hdr_ tbl_ res_ crd_ scan_}

# Macro pairs along the outer edge, west to east, each taking the next two
# instances of its cell in name order. The first of a pair is mirrored (MY)
# and the second stands in R0, so both pin edges open onto one channel. The
# label table banks sit in the middle because the P3 read, bank mux and
# compare is the critical path.
set macro_pairs {fakeregfile_64x64 fakeram_256x64 fakeram_256x64 fakeregfile_64x64}

# POWER
set power_net VDD
set ground_net VSS
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_pitch 5.4
set macro_strap_m5_pitch 1.08
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set pin_strap_layer M6

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# SCAN
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains 20                          ;# the width of scan_in and scan_out in the RTL
set scan_max_length 250
set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set sync_first_stage {*.stage1*}

# PLACEMENT
set place_density 0.65
set place_seed 1

# REPAIR
set max_wire_length 200
set slew_margin 10
set cap_margin 10
set setup_margin 0

# PORTS
set port_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# Clock wires are estimated as M5, where the tree is routed (19 ohm/um),
# because the platform's 51 ohm/um overstates the insertion delay.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25                       ;# ps, port registers must sit within 47 ps of the mean
set hold_margin 6                           ;# ps, kept for flat timing at the top

# ROUTING
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
