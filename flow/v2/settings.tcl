# Aragats-DBA release 2.0 flow settings

# Floorplan
set utilization 0.46
set utilization_tolerance 0.01
set die_width 141.75
set die_height 226.8
set core_margin 1.08
set band_height 12.15
set onu_table_inset 4.32
set output_column 8.1
set macro_halo 1.08
set pin_side_keepout 4.32
set pin_side_density 40
# Descriptor store: west edge at least this far east of the core's centre, on the M7 strap pitch from the ONU table,
# and the least room that it leaves for dba_place and the walker
set descriptor_store_offset 0.0
set descriptor_store_gap 10.8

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

# Spare cells
# A cluster of a flop, six gates and two ties stands every 23 um across and 18 um up the core, 78 in all and about
# 1.3% of the synthesized cells, so an ECO finds a flop and each gate kind within about 20 um of any cell.
set spare_columns 6
set spare_rows_per_strip 3
set spare_flop DFFHQNx1_ASAP7_75t_R
set spare_gates {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R

# Cells barred from the flow: flops without a scan twin, and those the platform bars for routing
set dont_use_cells {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 30
set hold_margin 10
# Hold repair puts no cell where it would leave a path under 60 ps of setup slack, so hold is mended on the
# short branch and the worst setup paths carry no hold buffer. At 100 ps some hold ends stayed under their margin.
set hold_setup_margin 60
# Macro clock gates further than this from their pin are moved beside it before the tree is built
set clock_gate_reach 10.0

# Scan enable tree
set scan_enable_fanout 24
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_trunk BUFx8_ASAP7_75t_R

# Global routing
set routing_adjustment 0.25
# M6 crosses the descriptor stores between their dense straps, so it keeps more of its tracks for global routing
set routing_adjustment_m6 0.05
set route_setup_floor -12.5

# Post-route ECO
set eco_setup_margin 12.5
set eco_hold_margin 8

# Fill, in both flavours, since filler cells must match the implant of the rows they close
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# Final layout
set slvt_limit_percent 32
