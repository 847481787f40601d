# Release 2.2 repair, detailed placement and scan stitching

source flow/v22/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/5_spare.odb

source flow/v22/libraries.tcl
source flow/v22/vt.tcl
read_sdc sdc/dba_func.sdc
source $tech/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Repair setup on ideal clocks
repair_timing -setup -verbose

# Drop the partial blockages in front of the macro pins, which steered global placement only
# Taps inside them would otherwise fail the legality check.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect

# Stitch the chains by the final places, which the stitching leaves as they are
source flow/v21/scan_stitch.tcl

# Put a buffer at each scan port, which the chains reach after the ports were buffered
# Each new buffer stands at its pin, and legalizing moves it and few others.
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set inst [odb::dbInst_create $block $port_buffer scan_port_buffer_$added]
    set inner [odb::dbNet_create $block scan_port_net_$added]
    if {[string match scan_in* [$bterm getName]]} {
        # The port keeps its net, which bears the port's name, and its loads move behind the buffer
        set loads [$net getITerms]
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $inner
        }
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} { error "place: scan port [$bterm getName] has no pin" }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
}
puts "place: $added scan ports buffered with $scan_port_buffer"
detailed_placement
check_placement -verbose
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -format full_clock_expanded -digits 1 > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
source flow/unit_timing.tcl
report_vt_mix place
report_design_area

write_db $build/6_place.odb
write_def $build/6_place.def
write_verilog $build/6_place.v
