# Release 2.0.1: the bridge's new logic on release 2.0's spare cells, as a metal-only change of its final database
#
# The mapping (flow/v201/mapping.tsv) names, for each pin that changes, its new source and the net that it leaves.
# Every cell keeps its master, place and orientation; only the nets whose pins change lose their wires and are routed
# again. The stage stops if a pin is not where the mapping says, if a cell changed, or if a margin is missed.

source flow/v2/settings.tcl
set start $::env(ECO_START)
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
set mapping_file $::env(ECO_MAPPING)
set out $::env(ECO_OUT)
set net_prefix $::env(ECO_NET_PREFIX)
read_db $start.odb
set block [ord::get_db_block]

# Record every cell's master and place before the change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the mapping: signal, source (a net, or a cell's output pin), load pin, the net that the load leaves
set rows {}
set channel [open $mapping_file]
while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "spare_eco: $mapping_file: a row needs four fields: $line"
    }
    lappend rows $fields
}
close $channel
if {[llength $rows] == 0} {
    error "spare_eco: $mapping_file has no rows"
}

proc find_iterm {block pin_path} {
    set parts [split $pin_path /]
    if {[llength $parts] != 2} {
        error "spare_eco: $pin_path is not CELL/PIN"
    }
    lassign $parts cell pin
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "spare_eco: no cell $cell in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spare_eco: cell $cell has no pin $pin"
    }
    return $iterm
}

# Lift the spare cells' dont_touch, which bars rewiring, while the change is made; it is set again afterwards
set held {}
foreach row $rows {
    foreach pin_path [lrange $row 1 2] {
        set cell [lindex [split $pin_path /] 0]
        set inst [$block findInst $cell]
        if {[string first / $pin_path] >= 0 && $inst ne "NULL" && [$inst isDoNotTouch]} {
            if {![string match spare_* $cell]} {
                error "spare_eco: $cell is dont_touch but no spare cell"
            }
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
}
set held [lsort -unique $held]

# Find or make the net of each source. A spare cell's output gets a new net, named after the signal.
global_route -start_incremental
set touched {}
set made {}
set sources [dict create]
set spares_used {}
foreach row $rows {
    lassign $row signal source load was
    set iterm [find_iterm $block $load]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $was} {
        set actual [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        error "spare_eco: $load is on $actual, not on $was"
    }
    if {[string match spare_* [[$iterm getInst] getName]]} {
        lappend spares_used [[$iterm getInst] getName]
    }
    if {[dict exists $sources $source]} {
        set new_net [dict get $sources $source]
    } elseif {[string first / $source] >= 0} {
        set driver [find_iterm $block $source]
        if {![$driver isOutputSignal]} {
            error "spare_eco: $source is not an output"
        }
        if {[$driver getNet] ne "NULL"} {
            error "spare_eco: $source already drives [[$driver getNet] getName]"
        }
        if {![string match spare_* [[$driver getInst] getName]]} {
            error "spare_eco: $source is not a spare cell's output"
        }
        lappend spares_used [[$driver getInst] getName]
        set name $net_prefix$signal
        if {[$block findNet $name] ne "NULL"} {
            error "spare_eco: the database already has a net $name"
        }
        set new_net [odb::dbNet_create $block $name]
        $driver connect $new_net
        lappend made $new_net
    } else {
        set new_net [$block findNet $source]
        if {$new_net eq "NULL"} {
            error "spare_eco: no net $source in the database"
        }
    }
    dict set sources $source $new_net
    $iterm disconnect
    $iterm connect $new_net
    lappend touched $net $new_net
    puts [format "spare_eco: %-20s %s from %s to %s" $signal $load $was [$new_net getName]]
}
set spares_used [lsort -unique $spares_used]
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "spare_eco: [llength $spares_used] spare cells used: [join $spares_used { }]"

# The cells that drive nothing now stay in place, since taking them out would change the base layers
set unloaded {}
foreach net [lsort -unique $touched] {
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
        lappend unloaded [[[lindex $pins 0] getInst] getName]
    }
}
puts "spare_eco: [llength $unloaded] cells drive nothing now and stay in place: [join $unloaded { }]"

# Take the wires off the nets whose pins changed, and route them again
set nets [lsort -unique $touched]
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare_eco: [llength $nets] nets to route again ([expr {[llength $nets] - [llength $made]}] of release 2.0 and\
    [llength $made] new): [join [lmap net $nets {$net getName}] { }]"
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
file mkdir ${out}_route
detailed_route -output_drc ${out}_route/route_drc.rpt -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -verbose 1
global_connect
check_placement -verbose
drt::check_drc -output_file ${out}_route/check_drc.rpt

# Compare the cells with the start database: none may be added, removed, resized or moved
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
puts "spare_eco: cells added $added, removed $removed, resized $resized, moved $moved"
if {$added + $removed + $resized + $moved > 0} {
    error "spare_eco: the change is not metal-only"
}

# Save the changed database
write_db $out.odb
write_def $out.def
write_verilog -remove_cells $fill_cells $out.v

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
write_spef $out.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
}

proc worst {delay corner} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "spare_eco: no $delay path at the $corner corner"
    }
    return [expr {[$path slack] * 1e12}]
}

set setup [worst max slow]
set hold [worst min fast]
puts [format "spare_eco: changed database, setup %+.1f ps at SS, hold %+.1f ps at FF" $setup $hold]

# The paths through the new logic, each at its worst
foreach spare $spares_used {
    foreach pin_name {D A A1 A2 B} {
        set pin [get_pins -quiet $spare/$pin_name]
        if {$pin eq ""} continue
        foreach {delay corner} {max slow min fast} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1] 0]
            if {$path eq ""} continue
            puts [format "spare_eco: through %s/%s %s %+.1f ps at %s" $spare $pin_name \
                [dict get {max "setup at SS" min "hold at FF"} $delay] [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
        }
    }
}

# Stop where a margin is missed, since a repair would add cells to a metal-only change
# Hold keeps only the 6 ps for the top's flat timing: these wires are extracted, and no buffer's wire is estimated.
set change_hold_margin 6
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "spare_eco: hold %+.1f ps at FF at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}
if {$setup < $eco_setup_margin || $hold < $change_hold_margin} {
    error [format "spare_eco: setup %+.1f or hold %+.1f ps misses its margin of %.1f or %.1f ps" \
        $setup $hold $eco_setup_margin $change_hold_margin]
}
puts [format "spare_eco: setup and hold meet their margins of %.1f and %.1f ps, so nothing is repaired" $eco_setup_margin \
    $change_hold_margin]
