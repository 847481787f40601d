# Worst setup slack by path class

# Name the class of a path by its start and end
proc path_class {start end} {
    if {[string match map*_ready $start]} {
        return [expr {[regexp {u_port_gate\.u_cell/ENA$} $end] ? "framer_ready_to_gate" : "framer_ready"}]
    }
    if {[string match scan_in* $start] || [string match scan_out* $end]} { return scan_ports }
    if {[string match req* $start]} { return request_inputs }
    if {[string match req*_ready $end]} { return request_outputs }
    if {[string match map* $end] && [string first / $end] < 0} { return map_outputs }
    if {[regexp {u_(gate|read_gate|write_gate|port_gate|format_gate)\.u_cell/(ENA|SE)$} $end]} {
        return [expr {[regexp {u_map_out} $end] ? "map_port_clock_gates" : "macro_clock_gates"}]
    }
    if {[regexp {u_onu_table\.u_macro/} $start]} { return onu_table_read }
    if {[regexp {u_onu_table\.u_macro/|u_merge\.} $end]} { return merge_and_write }
    if {[regexp {u_place\.start} $end]} { return start_time_loop }
    if {[regexp {u_recost\.} $end]} { return recost_lanes }
    if {[regexp {u_descriptor_store\.} $end] || [regexp {u_descriptor_store\.} $start]} { return descriptor_store }
    if {[regexp {u_map_store\.} $end] || [regexp {u_map_store\.} $start]} { return map_store }
    if {[regexp {u_place\.} $end]} { return place_other }
    if {[regexp {u_map_out\.} $end]} { return map_out }
    return other
}

# Report each class's worst setup slack and count of ends at the slow corner, over the worst ends of core_clk
proc report_path_classes {label {count 30000}} {
    set worst [dict create]
    set ends [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count $count -endpoint_path_count 1] {
        set end [get_full_name [$path pin]]
        set start [get_full_name [[$path startpoint] pin]]
        set class [path_class $start $end]
        set slack [expr {[$path slack] * 1e12}]
        dict incr ends $class
        if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $slack $start $end]
        }
    }
    if {![dict size $worst]} { error "classes: no core_clk setup path at the slow corner" }
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end
        puts [format "classes: %s %-22s %+7.1f ps over %5d ends, worst %s -> %s" $label $class $slack [dict get $ends $class] $start $end]
    }
}
