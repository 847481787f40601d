# Release 2.1 repair and detailed placement

source flow/v21/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/5_spare.odb

# Add the SLVT cells, which synthesis and the stages before did not use
read_lef -library $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
source flow/v21/libraries.tcl
source flow/v21/vt.tcl
read_sdc sdc/dba_func_900.sdc
source $tech/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup on ideal clocks
repair_timing -setup -verbose

# Drop the partial blockages in front of the macro pins, which steered global placement only
# Taps inside them would otherwise fail the legality check.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
source flow/unit_timing.tcl
report_vt_mix place
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
