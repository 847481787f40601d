# Release 2.2 post-route timing ECO

source flow/v22/settings.tcl
source flow/v2/closure.tcl
source flow/v22/vt.tcl
source flow/v22/classes.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/9_route.odb
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc

# Time the shift paths too, at the functional corners
# The shift mode holds scan_en at 1 and clocks at 10 ns, so its hold checks are these with scan_en free.
unset_case_analysis [get_ports scan_en]

# Derate the macros as sign-off does, since they have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.9 $macro_cells
set_timing_derate -late -cell_delay 1.1 $macro_cells
source $tech/setRC.tcl

# Extract the routed wires, and load them at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech/rcx_patterns.rules
file mkdir $build/eco
write_spef $build/eco/9_route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco/9_route.spef
}

proc worst {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco: no $delay path at the $corner corner"
    }
    return [expr {[$path slack] * 1e12}]
}

# Sort the 40 worst hold ends at the fast corner by kind
proc hold_classes {label} {
    set paths {}
    foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1] {
        lappend paths [list [expr {[$path slack] * 1e12}] $path]
    }
    set counts [dict create scan_input 0 macro_input 0 macro_output 0 port_input 0 register 0]
    set worst [dict create]
    foreach entry [lrange [lsort -real -index 0 $paths] 0 39] {
        lassign $entry slack path
        set end [$path pin]
        set start [[$path startpoint] pin]
        if {[$start is_top_level_port]} {
            set kind port_input
        } elseif {[[[sta::sta_to_db_inst [$start instance]] getMaster] isBlock]} {
            set kind macro_output
        } elseif {[[[sta::sta_to_db_inst [$end instance]] getMaster] isBlock]} {
            set kind macro_input
        } elseif {[string match */SI [get_full_name $end]]} {
            set kind scan_input
        } else {
            set kind register
        }
        dict incr counts $kind
        if {![dict exists $worst $kind]} {
            dict set worst $kind [list $slack [get_full_name $end]]
        }
    }
    dict for {kind count} $counts {
        if {$count > 0} {
            lassign [dict get $worst $kind] slack end
            puts [format "eco: %s hold ends, %-12s %2d, worst %+.1f ps at %s" $label $kind $count $slack $end]
        }
    }
}

# Report the routed database
set setup_before [worst max slow]
set hold_before [worst min fast]
puts [format "eco: routed database, setup %+.1f ps at SS, hold %+.1f ps at FF" $setup_before $hold_before]
hold_classes routed
hold_buffers_on_setup_paths routed 100

# Stop here when both margins hold
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
    puts [format "eco: nothing to repair, setup and hold meet their margins of %.1f and %.1f ps; the database is the routed one, unchanged" \
        $eco_setup_margin $eco_hold_margin]
    # Copy with a fresh time stamp, since file copy keeps the routed files' older one and make would rerun the stage
    foreach suffix {odb def v} {
        file copy -force $build/9_route.$suffix $build/10_eco.$suffix
        file mtime $build/10_eco.$suffix [clock seconds]
    }
    file copy -force $build/eco/9_route.spef $build/10_eco.spef
    file mtime $build/10_eco.spef [clock seconds]
    exit
}

# Record the cells before the repair
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires, with the fill taken out to make room
remove_fillers
global_route -start_incremental
if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -verbose
}
repair_timing -hold -setup_margin $hold_setup_margin -hold_margin $eco_hold_margin -verbose {*}$::env(FLOW_HOLD_REPAIR_OPTIONS)

# Pad the scan inputs that the repair leaves under the hold margin
# Their drivers also start functional paths under the setup reserve, so the repair puts no cell on them,
# while a buffer in front of the SI pin alone lengthens only the shift path.
set scan_hold_buffer BUFx2_ASAP7_75t_R
set padded 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $eco_hold_margin] {
    set pin [$path pin]
    if {![string match */SI [get_full_name $pin]]} continue
    insert_buffer -buffer_cell $scan_hold_buffer -load_pins $pin -buffer_name hold_scan_$padded -net_name hold_scan_net_$padded
    puts [format "eco: padded scan input %s, hold %+.1f ps at FF" [get_full_name $pin] [expr {[$path slack] * 1e12}]]
    incr padded
}
puts "eco: $padded scan inputs padded with $scan_hold_buffer"

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "eco: [llength $changed] cells new or resized"

# Legalize only the changed cells, with every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net of a changed cell, so that the router connects them again
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
}
# Route again the nets whose wires the repair took off without changing a cell on them
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1
            && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
    }
}
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $nets] nets to route again"
global_route -end_incremental

# Route the changed nets in detail, and fill again
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/eco/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $build/eco/check_drc.rpt

# Save the ECO database
write_db $build/10_eco.odb
write_def $build/10_eco.def
write_verilog -remove_cells $fill_cells $build/10_eco.v

# Report timing on the wires extracted again
extract_parasitics -ext_model_file $tech/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/10_eco.spef
}
puts [format "eco: repaired database, setup %+.1f ps at SS, hold %+.1f ps at FF" [worst max slow] [worst min fast]]
hold_classes repaired
hold_buffers_on_setup_paths eco 100
report_path_classes eco
report_vt_mix eco
report_design_area
