# Aragats-DBA release 2.1 flow settings: release 2.0's, with the closing settings of the 900 MHz grade
#
# Release 2.1 keeps release 2.0's outline, macro places, pins, grid and spare cells, so it reads release 2.0's
# settings unchanged and sets only what the faster clock changes. The project's Python checks read the plain
# 'set' lines of a settings file and not the source line, so each of them is given the file whose values it checks.

source flow/v2/settings.tcl

# Threshold voltages that the repairs may use after placement: LVT first, as synthesis has it, then RVT and SLVT
set flow_vts {LVT RVT SLVT}

# Hold repair puts no cell where it would leave a path under this setup slack, so that hold is mended on the
# short branch and the worst setup paths carry no hold buffer. Release 2.0 kept 60 ps at 1.25 ns.
set hold_setup_margin 60

# Global routing: detailed routing starts only with setup within 1% of the period
set route_setup_floor -11.1

# Post-route ECO: setup keeps 1% of the 1,111 ps period in hand for the wires routed again; hold as release 2.0
set eco_setup_margin 11.1
set eco_hold_margin 8

# Fill in all three flavours, since filler cells must match the implant of the rows they close
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Final layout
set slvt_limit_percent 32
