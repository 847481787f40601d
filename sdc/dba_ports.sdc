# Aragats-DBA port groups

# Collect ports by interface
set request_inputs [get_ports {req*_valid req*_data[*]}]
set request_outputs [get_ports {req*_ready}]
set map_inputs [get_ports {map*_ready}]
set map_outputs [get_ports {map*_valid map*_first map*_last map*_data[*]}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Chain 15 is the fabric chain, the other fifteen are core chains.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set fabric_scan_inputs [get_ports {scan_in[15]}]
set fabric_scan_outputs [get_ports {scan_out[15]}]

# Set drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
