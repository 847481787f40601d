# Report of the nets that the macros' outputs drive: routed length and half-perimeter, macro by macro
#
# Sign-off counts the switching power of these nets into the macros' Liberty power, so their length is what the
# layout adds to that figure. The report judges nothing; it stops when the database has no routed macro net.
# MACRO_NETS_DB names the database.

read_db $::env(MACRO_NETS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total_routed 0.0
set total_hpwl 0.0
set total_nets 0
set unloaded 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set routed 0.0
    set hpwl 0.0
    set nets 0
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || $net eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            incr unloaded
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "macro_nets: [$net getName] of [$inst getName] has no routed wire"
        }
        set routed [expr {$routed + double([$wire getLength]) / $dbu}]
        set xs {}
        set ys {}
        foreach pin [$net getITerms] {
            set box [$pin getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set hpwl [expr {$hpwl + double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
        incr loads [expr {[llength [$net getITerms]] - 1}]
        incr nets
    }
    puts [format "macro_nets: %-56s %2d nets, %3d loads, routed %7.1f um, half-perimeter %7.1f um" [$inst getName] $nets $loads $routed $hpwl]
    set total_routed [expr {$total_routed + $routed}]
    set total_hpwl [expr {$total_hpwl + $hpwl}]
    incr total_nets $nets
}
if {$total_nets == 0} {
    error "macro_nets: no macro output net in $::env(MACRO_NETS_DB)"
}
puts [format "macro_nets: %d nets, routed %.1f um, half-perimeter %.1f um; %d macro outputs drive no load" \
    $total_nets $total_routed $total_hpwl $unloaded]
