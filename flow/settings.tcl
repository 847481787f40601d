# Aragats-DBA flow settings

# Floorplan
set utilization 0.46
set utilization_tolerance 0.01
set aspect_ratio 1.6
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
