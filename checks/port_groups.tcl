# Worst slack of each port group

# Report the worst setup and hold slack from or to each group of ports, one line each
proc report_port_groups {tag mode} {
    if {$mode eq "func"} {
        set groups {request req* map map* ahb ahb_*}
    } else {
        set chains {}
        for {set chain 0} {$chain < 15} {incr chain} { lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]" }
        set groups [list scan_core $chains scan_fabric {scan_in[15] scan_out[15]}]
    }
    foreach {group patterns} $groups {
        foreach {direction option} {input -from output -to} {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            if {![llength $ports]} {
                puts "$tag: $group $direction FAIL no ports match $patterns"
                continue
            }
            set line [format "%s: %-11s %-6s %4d ports" $tag $group $direction [llength $ports]]
            foreach {delay check} {max setup min hold} {
                set slacks [lmap path [find_timing_paths $option $ports -path_delay $delay -group_path_count 1] {
                    get_property $path slack
                }]
                if {[llength $slacks]} {
                    append line [format " %s %.1f" $check [tcl::mathfunc::min {*}$slacks]]
                } else {
                    append line " $check none"
                }
            }
            puts $line
        }
    }
}
