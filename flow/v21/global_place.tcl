# Release 2.1 global placement and scan stitching

source flow/v21/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/3_scan.odb
source flow/v21/libraries.tcl
read_sdc sdc/dba_func_900.sdc

# Set wire values and layers
source $tech/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place the cells, timing driven, with the map output registers in the east column
source flow/output_registers.tcl
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the chains by the places just found
source flow/v21/scan_stitch.tcl

write_db $build/4_gplace.odb
write_def $build/4_gplace.def
write_verilog $build/4_gplace.v
