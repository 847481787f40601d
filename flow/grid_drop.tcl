# Static drop of the placed grid

set build $::env(FLOW_BUILD)
read_db $build/5_place.odb
source flow/libraries.tcl
read_sdc sdc/dba_func.sdc
source $::env(FLOW_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Hold the macros at the powers that the specification gives for the analysis
foreach {pattern power} {*onu_table.u_macro 0.0025 *map_store.u_macro 0.003} {
    foreach cell [get_cells $pattern] { set_pdnsim_inst_power -inst [get_full_name $cell] -power $power }
}

# Feed each net over the whole of its M7 straps, which are the block's pins
set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net VDD -source_type FULL -voltage_file $build/grid_drop_vdd.csv
analyze_power_grid -net VSS -source_type FULL -voltage_file $build/grid_drop_vss.csv
