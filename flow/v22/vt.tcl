# Threshold voltage mix

# Count the placed standard cells by threshold voltage, from the suffix of their masters
proc report_vt_mix {label} {
    set counts [dict create LVT 0 RVT 0 SLVT 0]
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $suffix]
            incr total
        }
    }
    if {!$total} { error "vt: no standard cell found" }
    puts [format "vt: %s %d cells, LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" $label $total \
        [dict get $counts LVT] [expr {100.0 * [dict get $counts LVT] / $total}] \
        [dict get $counts RVT] [expr {100.0 * [dict get $counts RVT] / $total}] \
        [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}]]
}
