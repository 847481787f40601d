# Release 2.2 global routing

source flow/v22/settings.tcl
source flow/v2/closure.tcl
source flow/v22/vt.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/7_cts.odb
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
source $tech/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_global_routing_layer_adjustment M6 $routing_adjustment_m6
global_route -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

# Repair setup and hold on the global routes, and route the changed nets again
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -verbose
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# Route again from the start, for guides and a congestion report of the repaired placement
global_route -guide_file $build/8_groute.guide -congestion_report_file $build/groute_congestion.rpt -allow_congestion -verbose

# Report timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 -corner slow > $build/groute_setup_paths.txt
report_checks -path_delay min -group_path_count 40 -format full_clock_expanded -digits 1 -corner fast > $build/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/groute_electrical.txt
hold_buffers_on_setup_paths groute 100
report_vt_mix groute
report_design_area

write_db $build/8_groute.odb
write_def $build/8_groute.def
