# Release 2.2 detailed routing, fill and the routed database

source flow/v22/settings.tcl
source flow/v2/closure.tcl
source flow/v22/vt.tcl
source flow/v22/classes.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/8_groute.odb
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
source $tech/setRC.tcl

# Route in detail along the global guides
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
read_guides $build/8_groute.guide
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Check antennas
# The kit's technology LEF states no antenna rules, so this finds nothing to repair.
check_antennas -report_file $build/route_antenna.rpt

# Fill every gap in the rows, and connect the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing rules again with the fill in place
# The decap cells among the fill carry M1 obstructions, which must clear the wires that reach pins on M1.
drt::check_drc -output_file $build/route_check_drc.rpt

# Save the routed database before extraction
write_db $build/9_route.odb
write_def $build/9_route.def
write_verilog -remove_cells $fill_cells $build/9_route.v

# Report timing on the extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech/rcx_patterns.rules
write_spef $build/9_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/9_route.spef
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 -corner slow > $build/route_setup_paths.txt
report_checks -path_delay min -group_path_count 40 -format full_clock_expanded -digits 1 -corner fast > $build/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_electrical.txt
hold_buffers_on_setup_paths route 100
report_path_classes route
report_vt_mix route
report_design_area
