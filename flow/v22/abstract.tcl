# Abstract, netlist and parasitics of the routed Release 2.2 block

set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
set views $::env(FLOW_VIEWS)
source flow/v22/settings.tcl
read_db $::env(FLOW_FINAL).odb

# Write the abstract, with each routing layer blocked over the die but for the pins
write_abstract_lef -bloat_occupied_layers $views/dba_top.lef

# Write the netlist without fill, and the extracted parasitics
write_verilog -remove_cells $fill_cells $views/dba_top.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech/rcx_patterns.rules
write_spef $views/dba_top.spef
