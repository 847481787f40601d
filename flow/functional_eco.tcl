# Functional ECO on the release database

source flow/settings.tcl
set start $::env(ECO_START)
set work $::env(ECO_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $start.odb
source $work/patch/patch.tcl
set block [ord::get_db_block]

# Record every cell's master and place before the patch
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Find the tie cells of each value that the layout already has
set ties [dict create high {} low {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIEHI* $master]} {
        dict lappend ties high [$inst findITerm H]
    } elseif {[string match TIELO* $master]} {
        dict lappend ties low [$inst findITerm L]
    }
}
puts "eco_patch: [llength [dict get $ties high]] tie-high and [llength [dict get $ties low]] tie-low cells in the layout"

proc nearest_tie {ties value inst} {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 1e30
    foreach iterm [dict get $ties $value] {
        lassign [[$iterm getInst] getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco_patch: the layout has no tie-$value cell"
    }
    return [list $best [expr {$best_distance / 1000.0}]]
}

# Move each rewired pin onto the nearest tie cell of its value
global_route -start_incremental
set touched {}
foreach rewire $eco_rewires {
    lassign $rewire gate pin old_net value
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $gate in the database"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $old_net} {
        error "eco_patch: $gate/$pin is not on $old_net"
    }
    lassign [nearest_tie $ties $value $inst] tie distance
    set tie_net [$tie getNet]
    $iterm disconnect
    $iterm connect $tie_net
    lappend touched $net $tie_net
    puts [format "eco_patch: %s/%s from %s to %s (%s), %.1f um away" $gate $pin $old_net [$tie_net getName] \
        [[$tie getInst] getName] $distance]
}

# Leave the unloaded gates in place, since taking them out would change the base layers
foreach name $eco_unloaded {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_patch: no cell $name in the database"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            error "eco_patch: $name still drives [[$iterm getNet] getName]"
        }
    }
}
puts "eco_patch: [llength $eco_unloaded] gates drive nothing now and stay in place"

# Take the wires off the nets whose pins changed, and route them again
set nets [lsort -unique $touched]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco_patch: [llength $nets] nets to route again: [join [lmap net $nets {$net getName}] { }]"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir $work/route
detailed_route -output_drc $work/route/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
global_connect
check_placement -verbose
drt::check_drc -output_file $work/route/check_drc.rpt

# Compare cells with the start database
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed [expr {[dict size $before] - ([llength [$block getInsts]] - $added)}]
puts "eco_patch: cells added $added, removed $removed, resized $resized, moved $moved"

# Save the patched database
write_db $work/10_patch.odb
write_def $work/10_patch.def
write_verilog -remove_cells $fill_cells $work/10_patch.v

# Time it on the extracted wires at both corners, with scan_en free so that shift paths count too
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.9 $macro_cells
set_timing_derate -late -cell_delay 1.1 $macro_cells
source $tech/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech/rcx_patterns.rules
write_spef $work/10_patch.spef
foreach corner {slow fast} {
    read_spef -corner $corner $work/10_patch.spef
}

proc worst {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "eco_patch: no $delay path at the $corner corner"
    }
    return [expr {[$path slack] * 1e12}]
}

set setup [worst max slow]
set hold [worst min fast]
puts [format "eco_patch: patched database, setup %+.1f ps at SS, hold %+.1f ps at FF" $setup $hold]

# Stop where a margin is missed, since a repair would add cells to a metal-only patch
# Hold keeps only the 6 ps for the top's flat timing: these wires are extracted, and no buffer's wire is estimated.
set patch_setup_margin $eco_setup_margin
set patch_hold_margin 6
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "eco_patch: hold %+.1f ps at FF at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
if {$setup < $patch_setup_margin || $hold < $patch_hold_margin} {
    error [format "eco_patch: setup %+.1f or hold %+.1f ps misses its margin of %.1f or %.1f ps" \
        $setup $hold $patch_setup_margin $patch_hold_margin]
}
puts [format "eco_patch: setup and hold meet their margins of %.1f and %.1f ps, so nothing is repaired" $patch_setup_margin $patch_hold_margin]
