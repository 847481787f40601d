# Port registers' clock arrival, held to release 2.0's

# Clock pins of the registers that a list of ports reaches, or is reached from
proc port_register_pins {ports direction} {
    set found {}
    foreach port $ports {
        if {$direction eq "in"} {
            set ends [get_fanout -flat -endpoints_only -from $port]
        } else {
            set ends [get_fanin -flat -startpoints_only -to $port]
        }
        foreach pin $ends {
            if {[get_property $pin is_port]} continue
            foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
                dict set found [get_full_name $clock_pin] 1
            }
        }
    }
    return [dict keys $found]
}

# Mean late rising arrival at those pins, in ps, the slow corner's with both corners loaded
proc port_register_mean {pins} {
    set sum 0.0
    foreach name $pins {
        set value [get_property [get_pins $name] arrival_max_rise]
        if {![string is double -strict $value]} { error "port_arrival: no clock arrival at $name" }
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Give one cell of a clock's root the size that brings the port registers nearest the target
proc size_for_target {clock name pins target sizes} {
    set cell [get_cells $name]
    set kept [get_property $cell ref_name]
    estimate_parasitics -placement
    set best [list $kept [expr {abs([port_register_mean $pins] - $target)}]]
    foreach size $sizes {
        replace_cell $cell $size
        estimate_parasitics -placement
        set error [expr {abs([port_register_mean $pins] - $target)}]
        if {$error < [lindex $best 1]} { set best [list $size $error] }
    }
    replace_cell $cell [lindex $best 0]
    estimate_parasitics -placement
    puts [format "port_arrival: %s %s sized %s from %s, %.1f ps from the target" $clock $name [lindex $best 0] $kept [lindex $best 1]]
}

# Give two cells of a clock's root the pair of sizes that brings the port registers nearest the target
proc size_pair_for_target {clock first second pins target sizes} {
    set cells [list [get_cells $first] [get_cells $second]]
    set kept [lmap cell $cells { get_property $cell ref_name }]
    set best ""
    foreach size_first $sizes {
        replace_cell [lindex $cells 0] $size_first
        foreach size_second $sizes {
            replace_cell [lindex $cells 1] $size_second
            estimate_parasitics -placement
            set error [expr {abs([port_register_mean $pins] - $target)}]
            if {$best eq "" || $error < [lindex $best 2]} { set best [list $size_first $size_second $error] }
        }
    }
    lassign $best size_first size_second error
    replace_cell [lindex $cells 0] $size_first
    replace_cell [lindex $cells 1] $size_second
    estimate_parasitics -placement
    puts [format "port_arrival: %s %s sized %s from %s and %s sized %s from %s, %.1f ps from the target" $clock \
        $first $size_first [lindex $kept 0] $second $size_second [lindex $kept 1] $error]
}

# Give the tree's root the slowest size that still brings the port registers to the target or earlier
# The sizes step by up to 18 ps at the small end, so the nearest size can leave the registers late by more than the
# tolerance, which no buffer at the root takes back. From this size the delay buffers make up the difference.
proc size_early {clock name pins target sizes} {
    set cell [get_cells $name]
    set kept [get_property $cell ref_name]
    set best ""
    set fastest ""
    foreach size $sizes {
        replace_cell $cell $size
        estimate_parasitics -placement
        set mean [port_register_mean $pins]
        if {$fastest eq "" || $mean < [lindex $fastest 1]} { set fastest [list $size $mean] }
        if {$mean <= $target && ($best eq "" || $mean > [lindex $best 1])} { set best [list $size $mean] }
    }
    if {$best eq ""} { set best $fastest }
    replace_cell $cell [lindex $best 0]
    estimate_parasitics -placement
    puts [format "port_arrival: %s %s sized %s from %s, %.1f ps, at or before the target" $clock $name [lindex $best 0] $kept \
        [expr {$target - [lindex $best 1]}]]
}

# Delay a clock's whole tree at its root with buffers until its port registers come nearest the target at SS
# The tree's own skew is kept, and only the root's net changes. The last buffer is then sized for the finer step.
proc hold_port_arrival {clock pins target buffer sizes tolerance} {
    set block [ord::get_db_block]
    set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set added 0
    set step 0.0
    set delays {}

    # Size the tree's own root first, which moves every register by less than a buffer's delay
    set tree_root [[[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst] getName]
    size_for_target $clock $tree_root $pins $target $sizes
    estimate_parasitics -placement
    if {[port_register_mean $pins] - $target > $tolerance} {
        size_early $clock $tree_root $pins $target $sizes
    }

    while 1 {
        estimate_parasitics -placement
        set mean [port_register_mean $pins]
        puts [format "port_arrival: %s %d port registers at %.1f ps at SS, target %.1f ps, %d root buffers added" \
            $clock [llength $pins] $mean $target $added]
        set short [expr {$target - $mean}]
        if {$short < $tolerance || ($added > 0 && $short < $step / 2) || $added >= 40} break
        set load [lindex [[[$block findBTerm $port] getNet] getITerms] 0]
        set dbu [$block getDbUnitsPerMicron]
        lassign [[$load getInst] getLocation] x y
        insert_buffer -buffer_cell $buffer -load_pins [list [sta::db_to_sta_pin $load]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${clock}_root_delay -net_name ${clock}_root_delay_net
        # The new buffer is the driver of the old root's input
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend delays [[$iterm getInst] getName] }
        }
        incr added
        estimate_parasitics -placement
        set step [expr {[port_register_mean $pins] - $mean}]
    }
    if {!$added} { return 0 }

    # Size the last buffer and the tree's root together, for the mean nearest the target
    # Sized one after the other, each size's step of up to 18 ps left the fabric clock's port registers 7.5 ps late.
    size_pair_for_target $clock [lindex $delays end] $tree_root $pins $target $sizes
    puts [format "port_arrival: %s %d root buffers, port registers at %.1f ps at SS, target %.1f ps" \
        $clock $added [port_register_mean $pins] $target]
    return $added
}
