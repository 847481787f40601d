# Release 2.2 clock tree and timing repair

source flow/v22/settings.tcl
source flow/v2/closure.tcl
source flow/v22/vt.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/6_place.odb
source flow/v22/corners.tcl
read_sdc sdc/dba_func.sdc
# Leave scan_en free while repairing, so that the shift paths into SI get hold repair too.
unset_case_analysis [get_ports scan_en]

# Set wire values, with clock wires on M5
source $tech/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Find the clock gate in front of every macro clock pin
# Release 2.0 clocks each macro pin through its own gate, so no macro pin may hang on a clock port's net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_gates [macro_clock_gates]
puts "cts: [dict size $macro_gates] macro clock pins, each behind its own clock gate"

# Move each gate beside the clock pin that it drives, when placement left it further off
# The gate's output is then a short wire, and the tree reaches the gate in place of the pin.
set moved 0
dict for {pin gate} $macro_gates {
    lassign [pin_centre $pin] pin_x pin_y
    set box [$gate getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
    if {$distance > $clock_gate_reach} {
        set side [expr {[pin_faces_east $pin] ? 1 : -1}]
        set x [expr {$pin_x + $side * round(($macro_halo + 1.0) * $dbu) - ($side < 0 ? [[$gate getMaster] getWidth] : 0)}]
        $gate setLocation $x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
        incr moved
    }
    puts [format "cts: gate %s for %s, %.1f um from its pin%s" [$gate getName] [pin_name $pin] $distance \
        [expr {$distance > $clock_gate_reach ? ", moved beside it" : ""}]]
}
puts "cts: moved $moved of [dict size $macro_gates] macro clock gates beside their pins"

# Build the scan_en tree, and legalize its buffers and the moved gates ahead of the clock trees
source flow/scan_enable_tree.tcl
detailed_placement

# Take every clock gate to its LVT twin, of the same footprint
# Most registers now sit behind a gate, and the RVT gate's delay grows more from FF to SS than the LVT buffers'
# of the tree do. With RVT gates the port registers reached 293.2 ps at SS and 167.2 ps at FF after routing,
# against release 2.0's 288.6 and 174.7 ps, which no delay at the root brings within 5 ps at both corners.
set swapped 0
set lvt_gate [[ord::get_db] findMaster $clock_gate_lvt]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_rvt} {
        $inst swapMaster $lvt_gate
        incr swapped
    }
}
puts "cts: $swapped clock gates taken to $clock_gate_lvt"

# Build the clock trees, through the gates to the macros
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Refuse a clock port that reaches a register or gate without a tree
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
        if {[llength $loads] != 1 || ![string match BUF* [lindex $loads 0]]} { error "cts: $port drives $loads, not one tree root" }
    }
}

# Time with the tree, port budgets now counting from the mean register arrival
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_macro_clocks cts

# Hold the port registers' clock arrival to release 2.0's, which the top times against
source flow/v22/port_arrival.tcl
set core_port_pins [concat [port_register_pins $request_inputs in] [port_register_pins $request_outputs out] \
    [port_register_pins $map_inputs in] [port_register_pins $map_outputs out]]
set fabric_port_pins [concat [port_register_pins $bus_inputs in] [port_register_pins $bus_outputs out]]
hold_port_arrival core_clk [lsort -unique $core_port_pins] [expr {$port_arrival_core + $port_arrival_allowance_core}] \
    $root_delay_buffer $root_delay_sizes $port_arrival_tolerance
hold_port_arrival fabric_clk [lsort -unique $fabric_port_pins] [expr {$port_arrival_fabric + $port_arrival_allowance_fabric}] \
    $root_delay_buffer $root_delay_sizes $port_arrival_tolerance

# Repair slew and load, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -verbose
repair_hold $hold_margin

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 -corner slow > $build/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 40 -format full_clock_expanded -digits 1 -corner fast > $build/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
hold_buffers_on_setup_paths cts 100
report_vt_mix cts
report_design_area

# Report the buffer tree of scan_en
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set widest 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set widest [expr {max($widest, [llength [$net getITerms]])}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend next [$output getNet] }
            }
        }
    }
    set nets $next
    incr levels
}
puts "cts: scan_en tree of $buffers buffers in [expr {$levels - 1}] levels, at most $widest pins a net"

write_db $build/7_cts.odb
write_def $build/7_cts.def
write_verilog $build/7_cts.v
