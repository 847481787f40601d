# Buffer tree of scan_en

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm scan_en] getNet]

# Collect the loads behind the buffers and inverter pairs that placement strung on scan_en
set loads {}
set buffers {}
set nets [list $root 0]
while {[llength $nets]} {
    set next {}
    foreach {net inverted} $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master -> kind]} {
                lappend buffers $inst
                lappend next [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]
            } elseif {$inverted} {
                error "scan_enable_tree: [$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    set nets $next
}

# Hang every load on the port net and remove those buffers and inverters
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
}
foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_enable_tree: removed [llength $buffers] buffers and inverters ahead of [llength $loads] loads"

# Split items {object x y} into groups of at most size, halving the wider side each time
proc split_groups {items size} {
    set count [llength $items]
    if {$count <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set groups [expr {($count + $size - 1) / $size}]
    set cut [expr {(($groups + 1) / 2) * $count / $groups}]
    return [concat [split_groups [lrange $sorted 0 $cut-1] $size] [split_groups [lrange $sorted $cut end] $size]]
}

# Drive each group from a buffer at its centre, level by level, up to one buffer beside the port
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set items [lmap iterm $loads { list $iterm {*}[centre [$iterm getInst]] }]
set level 0
while {1} {
    set master [$db findMaster [expr {$level ? $scan_enable_trunk : $scan_enable_leaf}]]
    set groups [split_groups $items $scan_enable_fanout]
    set next {}
    foreach group $groups {
        if {[llength $groups] == 1} {
            set x [$port_box xMin]
            set y [$port_box yMax]
        } else {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
        }
        set name scan_en_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $net
        }
        [$buffer findITerm A] connect $root
        lappend next [list [$buffer findITerm A] $x $y]
    }
    puts "scan_enable_tree: level $level, [llength $groups] [$master getName] driving [llength $items] pins"
    if {[llength $groups] == 1} break
    set items $next
    incr level
}
global_connect
