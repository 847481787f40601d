# Aragats-DBA release 2.2 flow settings: release 2.0's, with the power settings of release 2.2
#
# Release 2.2 keeps release 2.0's outline, macro places, pins, grid and spare cells, so it reads release 2.0's
# settings unchanged and sets only what the power work changes. The project's Python checks read the plain
# 'set' lines of a settings file and not the source line, so each of them is given the file whose values it checks.

source flow/v2/settings.tcl

# Threshold voltages: release 2.0's two, and no SLVT, whose leakage at SS is about 40 times an RVT cell's
set flow_vts {LVT RVT}

# Global placement: weight of the nets that the macros' outputs drive
# Sign-off counts the switching of these nets into the macros' Liberty power, which release 2.2 holds to release
# 2.0's. Unweighted, timing-driven placement left channel 0's map-store readers about 35 um off the macro's pins,
# with 3,048 um of half-perimeter on its 64 output nets against release 2.0's 2,089. A weight of 2 on the 768 nets
# pulls the readers back to the pins without a longer total wire.
set macro_output_net_weight 2

# Global routing: detailed routing starts only with setup within 1% of the period
set route_setup_floor -12.5

# Post-route ECO
set eco_setup_margin 12.5
set eco_hold_margin 8

# Final layout
set slvt_limit_percent 0

# Scan ports, buffered after the chains are stitched
set scan_port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# Most registers now stand behind clock gates, and the tree builder balances their branches against the few
# free-running flip-flops. Under release 2.0's 30 ps it pads those short branches and reaches every register
# at about 350 ps, on release 2.2's placement. At 60 ps, which its own report asks for, it reaches them at
# 273 to 296 ps with 22.5 ps of skew, early enough for the port registers to be delayed to release 2.0's arrival.
set clock_max_skew 60
set clock_gate_rvt ICGx1_ASAP7_75t_R
set clock_gate_lvt ICGx1_ASAP7_75t_L

# Mean clock arrival of release 2.0's port registers at SS, in ps, from its final layout's port register report
set port_arrival_core 288.6
set port_arrival_fabric 150.2
# Amount by which the placement's estimate at the clock tree stage exceeds the arrival on the routed wires
# Release 2.0's placement and tree gave 315.8 and 162.4 ps against 288.6 and 150.2 ps after routing. Release 2.2's
# core clock, whose registers mostly sit behind gates, gave 313.6 ps against 282.7 ps in its first layout with
# buffered scan ports, so its allowance is that one's; the fabric clock's held release 2.0's within 1 ps.
set port_arrival_allowance_core 30.9
set port_arrival_allowance_fabric 12.2
set root_delay_buffer BUFx4_ASAP7_75t_L
set root_delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
# A shortfall under this is left to the root's size, and a larger one gets a buffer in front of the root
set port_arrival_tolerance 2.5
