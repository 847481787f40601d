# Aragats-DBA functional mode, release 2.1 at 900 MHz
# The same constraints as release 2.0's, at a core period of 1,111 ps: the request and framer port budgets
# keep their shares of the period (45% and 65%), and each bound of one core period follows the period.

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 150 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] dba_ports.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Request streams
set_input_delay {*}$core_outside -max 500 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 500 $request_outputs
set_output_delay {*}$core_outside -min 0 $request_outputs

# Framer map ports
set_input_delay {*}$core_outside -max 722 $map_inputs
set_input_delay {*}$core_outside -min 0 $map_inputs
set_output_delay {*}$core_outside -max 722 $map_outputs
set_output_delay {*}$core_outside -min 0 $map_outputs

# AHB-Lite
set_input_delay {*}$fabric_outside -max 2500 $bus_inputs
set_input_delay {*}$fabric_outside -min 0 $bus_inputs
set_output_delay {*}$fabric_outside -max 2500 $bus_outputs
set_output_delay {*}$fabric_outside -min 0 $bus_outputs

# Scan ports
set_input_delay {*}$core_outside -max 625 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 625 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 625 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 625 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# Asynchronous resets
# A reset asserts at once, through the synchronizer's set pin to every register and to the port
# handshakes, and is released on its own clock, so only its wires need a bound of one clock period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# The core reset's assertion is asynchronous, so it has no hold relation to the clock.
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset is bounded to one fabric period for the same reason.
set_max_delay 5000 -ignore_clock_latency -from [get_ports fabric_rst_n]
# The fabric reset's assertion is asynchronous, so it has no hold relation to the clock.
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
# The bridge holds address, write data and direction stable through the handshake, and request and
# acknowledge pass through dba_sync, so a path into the core only needs a bound of one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold is not checked between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Read data and acknowledge are held for the fabric side in the same way, under the same bound.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so hold is not checked between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have only a typical view, so their cells get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
