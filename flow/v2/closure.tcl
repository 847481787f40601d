# Macro clocks and hold repair of release 2.0

# The gate in front of each macro clock pin, by pin, through the buffers that the tree puts after it
proc macro_clock_gates {} {
    set gates [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            set net [$iterm getNet]
            set driver ""
            for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
                if {[llength [$net getBTerms]]} { error "closure: [pin_name $iterm] hangs on the port net [$net getName]" }
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
                set net [[$driver findITerm A] getNet]
            }
            if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
                error "closure: [pin_name $iterm] is clocked through [expr {$driver eq "" ? "nothing" : [[$driver getMaster] getName]}], not a clock gate"
            }
            dict set gates $iterm $driver
        }
    }
    return $gates
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_faces_east {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {[lindex [pin_centre $iterm] 0] > ([$box xMin] + [$box xMax]) / 2}]
}

# Clock arrival at each macro pin and at the registers of core_clk, late, at the slow corner
proc report_macro_clocks {label} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [get_full_name [lindex $clocks 0]] ne "core_clk"} continue
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value]} continue
        set sum [expr {$sum + $value}]
        incr count
    }
    if {!$count} { error "closure: no register of core_clk has a clock arrival" }
    set mean [expr {$sum / $count}]
    puts [format "closure: %s core_clk registers %d, mean clock arrival %.1f ps" $label $count $mean]
    dict for {iterm gate} [macro_clock_gates] {
        set pin [get_pins [string map {[ \\[ ] \\]} [pin_name $iterm]]]
        set gate_pin [get_pins [string map {[ \\[ ] \\]} [$gate getName]/CLK]]
        puts [format "closure: %s %-62s gate %7.1f ps, pin %7.1f ps, %+6.1f ps from the registers' mean" $label [pin_name $iterm] \
            [get_property $gate_pin arrival_max_rise] [get_property $pin arrival_max_rise] [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
}

# Repair hold at both corners, keeping the setup margin on every path that a hold buffer lengthens
proc repair_hold {margin} {
    global hold_setup_margin
    repair_timing -hold -hold_margin $margin -setup_margin $hold_setup_margin -verbose
}

# Count the hold buffers on the worst setup paths of core_clk at the slow corner
proc hold_buffers_on_setup_paths {label count} {
    sta::redirect_string_begin
    report_checks -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -path_group core_clk -format full -digits 1
    set text [sta::redirect_string_end]
    set paths 0
    set carrying 0
    set buffers 0
    set most 0.0
    set worst ""
    foreach block [lrange [regexp -all -inline -indices {Startpoint:} $text] 0 end] {
        lassign $block start
        set end [string first "data arrival time" $text $start]
        set delay 0.0
        set found 0
        foreach line [split [string range $text $start $end] \n] {
            if {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+[\^v]\s+(\S+)/\S+\s+\(\S+\)} $line -> step inst] && [string match hold* $inst]} {
                incr found
                set delay [expr {$delay + $step}]
            }
        }
        incr paths
        if {$worst eq ""} { set worst [list $found $delay] }
        if {$found} {
            incr carrying
            incr buffers $found
            set most [expr {max($most, $delay)}]
        }
    }
    if {!$paths} { error "closure: no setup path of core_clk to read" }
    puts [format "closure: %s %d worst core_clk setup paths at SS, %d carry hold buffers (%d in all, at most %.1f ps on one path); the worst carries %d (%.1f ps)" \
        $label $paths $carrying $buffers $most {*}$worst]
}
