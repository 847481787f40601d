# Setup slack spread behind the hold repair's setup reserve

source flow/v22/settings.tcl
read_db $::env(CHECK_DATABASE)
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_sdc sdc/dba_func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Load the extracted wires of a routed database, or estimate them from the global routes
if {[info exists ::env(CHECK_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(CHECK_SPEF)
    }
} else {
    estimate_parasitics -global_routing
}

# Read the setup slack of the worst core_clk ends at SS
set setup [lmap path [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 100 -endpoint_path_count 1] {
    expr {[$path slack] * 1e12}
}]
if {[llength $setup] < 100} { error "hold_reserve: only [llength $setup] core_clk setup ends" }
set setup [lsort -real $setup]
puts [format "hold_reserve: worst core_clk setup ends at SS: 1st %+.1f ps, 10th %+.1f ps, 50th %+.1f ps, 100th %+.1f ps" \
    [lindex $setup 0] [lindex $setup 9] [lindex $setup 49] [lindex $setup 99]]

# Read each end within the window at FF, by default the ECO's hold margin, with the setup slack of its worst path at SS
set margin [expr {[info exists ::env(CHECK_HOLD_WINDOW)] ? $::env(CHECK_HOLD_WINDOW) : $eco_hold_margin}]
set cap 50000
set ends [find_timing_paths -path_delay min -corner fast -group_path_count $cap -endpoint_path_count 1 -slack_max $margin]
if {[llength $ends] >= $cap} { error "hold_reserve: the search stopped at $cap ends, so the window is not covered" }
set least ""
set below_reserve 0
foreach path $ends {
    set pin [$path pin]
    set hold [expr {[$path slack] * 1e12}]
    set worst [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
    set slack [expr {$worst eq "" ? 1e9 : [$worst slack] * 1e12}]
    if {$least eq "" || $slack < [lindex $least 0]} { set least [list $slack $hold [get_full_name $pin]] }

    # The repair buffers at the driver too, so read the worst setup path through the pin that drives the end
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne ""} {
        set through [lindex [find_timing_paths -through $driver -path_delay max -corner slow] 0]
        if {$through ne ""} {
            set driver_slack [expr {[$through slack] * 1e12}]
            if {$driver_slack < $hold_setup_margin} { incr below_reserve }
        }
    }
}
puts "hold_reserve: [llength $ends] ends under $margin ps of hold slack at FF"
if {$least ne ""} {
    lassign $least slack hold name
    puts [format "hold_reserve: the least setup slack at SS among them is %+.1f ps (hold %+.1f ps at FF) at %s" $slack $hold $name]
}
puts "hold_reserve: $below_reserve of them are driven by a pin that also starts a path under the reserve"
puts "hold_reserve: setup reserve in the settings $hold_setup_margin ps"
