# Release 2.2 global placement

source flow/v22/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/3_scan.odb
source flow/v22/libraries.tcl
read_sdc sdc/dba_func.sdc

# Set wire values and layers
source $tech/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Place the cells, timing driven, with the map output registers in the east column
# The scan chains are stitched after detailed placement, so their order cannot steer the placement.
source flow/output_registers.tcl

# Weight the nets of the macros' outputs, whose switching counts into the macros' power
set weighted 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        $net setWeight $macro_output_net_weight
        incr weighted
    }
}
if {$weighted != 768} {
    error "global_place: $weighted macro output nets found, 768 expected"
}
puts "global_place: $weighted macro output nets at weight $macro_output_net_weight"
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

write_db $build/4_gplace.odb
write_def $build/4_gplace.def
write_verilog $build/4_gplace.v
