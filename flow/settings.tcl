# Aragats-DBA flow settings

# Floorplan
set utilization 0.46
set utilization_tolerance 0.01
# Outline frozen with the RTL, where the netlist gave 46% utilization
set die_width 179.55
set die_height 287.28
set core_margin 1.08
set band_height 12.15
set onu_table_inset 4.32
set output_column 8.1
set macro_halo 1.08
set pin_side_keepout 4.32
set pin_side_density 40

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_east 0.576
set pin_pitch_west 0.96
set pin_pitch_south 0.864

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Taps
set tap_distance 25

# Scan
set scan_chains 16
set fabric_chain 15

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 21.6
set table_m5_pitch 1.35
set table_m6_pitch 2.7
set store_m5_pitch 2.7
set v6_cut_pitch 0.078

# Placement
set place_density 0.62

# Cells barred from the flow: flops without a scan twin, and those the platform bars for routing
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 10

# Scan enable tree
set scan_enable_fanout 24
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_trunk BUFx8_ASAP7_75t_R

# Global routing
set routing_adjustment 0.25
set route_setup_floor -12.5

# Post-route ECO
# Setup keeps 1% of the core period in hand for the wires that the ECO routes again.
set eco_setup_margin 12.5
# Hold keeps 6 ps for the top's flat timing, which has read hold inside a block that much worse than alone,
# and 2 ps for the new buffers' wires, which the repair can only estimate.
set eco_hold_margin 8

# Fill, in both flavours, since filler cells must match the implant of the rows they close
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Final layout
set slvt_limit_percent 32
