# Clock tree and timing repair

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
read_db $build/5_place.odb
source flow/corners.tcl
read_sdc sdc/dba_func.sdc
# Leave scan_en free while repairing, so that the shift paths into SI get hold repair too.
unset_case_analysis [get_ports scan_en]

# Set wire values, with clock wires on M5
source $tech/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# Take the SRAM clock pins off the clock port nets
# The tree builder would put the macros on a tree of their own, clocked well before the flops.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set macro_ports {}
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set port [lsearch -inline $clock_ports [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]]
        if {$port eq ""} continue
        dict set macro_ports $inst $port
        dict lappend macro_pins $inst $iterm
        $iterm disconnect
    }
}
puts "cts: took the clock pins of [dict size $macro_pins] macros off their nets"

# Build the scan_en tree, and legalize its buffers ahead of the clock trees
source flow/scan_enable_tree.tcl
detailed_placement

# Build the clock trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Find the leaf nets of the ungated tree below a clock port, with the nets that feed them
# A leaf drives registers, and its way back to the port passes buffers alone, never a clock gate.
proc ungated_leaves {port} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
        }
        if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
        set parent [[$driver findITerm A] getNet]
        set source $driver
        while {$source ne "" && [string match BUF* [[$source getMaster] getName]]} {
            set input [[$source findITerm A] getNet]
            set bterms [$input getBTerms]
            if {[llength $bterms]} {
                if {[[lindex $bterms 0] getName] eq $port} {
                    lappend leaves [list $parent [$driver getMaster] {*}[$driver getLocation]]
                }
                break
            }
            set source ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
            }
        }
    }
    return $leaves
}

# Give each macro a leaf buffer of its own beside its clock pins, fed by the net that feeds the nearest leaf
# The macro then sits at the depth of the registers around it.
set leaves {}
set dbu [$block getDbUnitsPerMicron]
dict for {inst pins} $macro_pins {
    set port [dict get $macro_ports $inst]
    if {![dict exists $leaves $port]} { dict set leaves $port [ungated_leaves $port] }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves $port] {
        lassign $leaf parent master leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no leaf of the $port tree for [$inst getName]" }
    lassign $best parent master
    foreach iterm $pins { $iterm connect $parent }
    insert_buffer -buffer_cell [$master getName] -load_pins [lmap iterm $pins { sta::db_to_sta_pin $iterm }] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clkbuf_macro -net_name clknet_macro
    puts "cts: [$inst getName] on a [$master getName] fed by [$parent getName], [expr {double($best_distance) / $dbu}] um from the nearest leaf"
}

# Refuse a clock port that reaches a register or gate without a tree
foreach port $clock_ports {
    set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] != 1 || ![string match BUF* [lindex $loads 0]]} { error "cts: $port drives $loads, not one tree root" }
}

# Time with the tree, port budgets now counting from the mean register arrival
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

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

write_db $build/6_cts.odb
write_def $build/6_cts.def
write_verilog $build/6_cts.v
