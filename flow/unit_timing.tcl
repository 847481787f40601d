# Worst paths by unit

# Name the unit of an endpoint by the deepest unit instance on its path
proc unit_of {name} {
    if {[string first / $name] < 0} { return ports }
    set channel ""
    regexp {channel\\?\[(\d+)\\?\]} $name -> channel
    set units [regexp -all -inline {u_[a-z_0-9]+} $name]
    set units [lsearch -all -inline -not $units u_channel]
    set unit [expr {[llength $units] ? [lindex $units 0] : "top"}]
    return [expr {$channel eq "" ? $unit : "channel$channel.$unit"}]
}

# Collect the worst endpoints of every clock and bound
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 -format end -digits 1
set text [sta::redirect_string_end]
set worst {}
foreach line [split $text \n] {
    if {![regexp {^(\S+) \([^)]*\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> endpoint required arrival slack]} continue
    set unit [unit_of $endpoint]
    dict lappend worst $unit [list $slack $endpoint]
}

# Write each unit's worst slack, its count of failing ends, and its worst path in full
set summary [open $build/place_units.txt w]
set paths [open $build/place_unit_paths.txt w]
puts $summary [format "%-28s %10s %8s  %s" unit worst_ps failing worst_endpoint]
foreach unit [lsort [dict keys $worst]] {
    set ends [lsort -real -index 0 [dict get $worst $unit]]
    set failing [llength [lsearch -all -inline -regexp $ends {^-}]]
    lassign [lindex $ends 0] slack endpoint
    puts $summary [format "%-28s %10.1f %8d  %s" $unit $slack $failing $endpoint]
    sta::redirect_string_begin
    set end [expr {$unit eq "ports" ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay max -to $end -format full -digits 1
    puts $paths "== $unit\n[sta::redirect_string_end]"
}
close $summary
close $paths
