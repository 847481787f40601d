# Leakage at SS by threshold voltage

foreach name {CHECK_DATABASE CHECK_SDC CHECK_LABEL} {
    if {![info exists ::env($name)]} { puts "leakage: FAIL, $name is not set"; exit 1 }
}
source flow/v21/settings.tcl
read_db $::env(CHECK_DATABASE)
set corners {slow SS}
source flow/v21/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Group the standard cells by the suffix of their masters
set groups [dict create LVT {} RVT {} SLVT {}]
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        dict lappend groups [dict get {SL SLVT L LVT R RVT} $suffix] $inst
    }
}

# Sum each group's leakage over its instances, which does not depend on the activity
set total 0.0
dict for {vt cells} $groups {
    if {![llength $cells]} { puts "leakage: $::env(CHECK_LABEL) $vt 0 cells"; continue }
    sta::redirect_string_begin
    report_power -instances $cells -digits 6
    set text [sta::redirect_string_end]
    set leak 0.0
    set lines 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage all name]
                && [string is double -strict $leakage]} {
            set leak [expr {$leak + $leakage}]
            incr lines
        }
    }
    if {$lines != [llength $cells]} { puts "leakage: FAIL, $lines power lines for [llength $cells] $vt cells"; exit 1 }
    set total [expr {$total + $leak}]
    puts [format "leakage: %s %-4s %6d cells, %.3f mW at SS" $::env(CHECK_LABEL) $vt [llength $cells] [expr {$leak * 1e3}]]
}
puts [format "leakage: %s all standard cells %.3f mW at SS" $::env(CHECK_LABEL) [expr {$total * 1e3}]]
