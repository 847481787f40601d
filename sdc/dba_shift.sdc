# Aragats-DBA scan shift mode

# Core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 150 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# Every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester drives the resets like data.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts, since a reset would clear the chains, so
# every register's reset pin is constant through the bypass.
set_case_analysis 1 [get_ports core_rst_n]
# The fabric reset is held released in the same way.
set_case_analysis 1 [get_ports fabric_rst_n]

source [file join [file dirname [info script]] dba_ports.sdc]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core ports
set core_inputs [concat $request_inputs $map_inputs $core_scan_inputs]
set core_outputs [concat $request_outputs $map_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric ports
set fabric_inputs [concat $bus_inputs $fabric_scan_inputs]
set fabric_outputs [concat $bus_outputs $fabric_scan_outputs]
set_input_delay {*}$fabric_outside -max 5000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 5000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Clock crossings
# No chain crosses between the clocks, so the only paths between them are the functional
# crossings, which shift does not use. They keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold is not checked between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The crossings into the fabric side keep the same bound.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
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
