# Release 2.0 taps and power grid

source flow/v2/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/1_floorplan.odb

# Place taps, and keep rows clear of the macros
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, whose M7 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 2.4
# Put the first M7 pair over the ONU tables, which lie a few um in from the west edge.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$onu_table_inset + 0.48}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts, whose default array is closer than the decks allow.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Reach the register files' M4 supply pins with M5 straps, and feed them from M6 straps over them
# The ONU tables and descriptor stores are one master, so the dense straps cover both.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeregfile_128x64 \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid tables -layer M5 -width $m5_width -spacing $m5_spacing -pitch $table_m5_pitch -offset 0.6
add_pdn_stripe -grid tables -layer M6 -width $m6_width -spacing $m6_spacing -pitch $table_m6_pitch -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
add_pdn_connect -grid tables -layers {M6 M7} -cut_pitch $v6_cut_pitch

# Reach the map stores' M4 supply pins with M5 straps
# Only the core grid's M6 and M7 straps cross the stores, which leaves their tracks to the record buses.
define_pdn_grid -name stores -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid stores -layer M5 -width $m5_width -spacing $m5_spacing -pitch $store_m5_pitch -offset 0.6
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}
pdngen

write_db $build/2_grid.odb
write_def $build/2_grid.def
