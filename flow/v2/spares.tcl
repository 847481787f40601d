# Spare cells for metal-only changes

source flow/v2/settings.tcl
set build $::env(FLOW_BUILD)
read_db $build/4_gplace.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.27 * $dbu)}]
set clock_net [[$block findBTerm core_clk] getNet]
if {$clock_net eq "NULL"} { error "spares: core_clk drives no net" }

# Find the masters, each of which must be free to use
foreach name [concat [list $spare_flop $spare_tie_low $spare_tie_high] $spare_gates] {
    if {[$db findMaster $name] eq "NULL"} { error "spares: no cell $name" }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} { error "spares: $name is barred by $pattern" }
    }
}

# Keep the clusters clear of the macros, their halos and the end caps beside them
set keepout [expr {round(($macro_halo + 2.0) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
        [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

# Move a point out of any macro box to the nearest side that stays in the core
proc clear_of_macros {x y} {
    global macro_boxes core
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set choices {}
        if {$x0 > [$core xMin]} { lappend choices [list [expr {$x - $x0}] $x0 $y] }
        if {$x1 < [$core xMax]} { lappend choices [list [expr {$x1 - $x}] $x1 $y] }
        lappend choices [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]
        lassign [lindex [lsort -real -index 0 $choices] 0] distance x y
    }
    return [list $x $y]
}

# Lay the cluster centres on a grid: one row in the south band and rows through each channel strip
set band_top [expr {[$core yMin] + round($band_height * $dbu)}]
set strip_height [expr {([$core yMax] - $band_top) / 4.0}]
set rows [list [expr {([$core yMin] + $band_top) / 2}]]
for {set channel 0} {$channel < 4} {incr channel} {
    for {set row 0} {$row < $spare_rows_per_strip} {incr row} {
        lappend rows [expr {round($band_top + $strip_height * ($channel + ($row + 0.5) / $spare_rows_per_strip))}]
    }
}
set column_width [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set centres {}
foreach y $rows {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set x [expr {round([$core xMin] + $column_width * ($column + 0.5))}]
        lappend centres [clear_of_macros $x $y]
    }
}

# Build each cluster on one row: a low tie for every input, a high tie, the gates and a flop on core_clk
# The gates and ties are kept from repair. The flop is not, since the tree builder must reach it.
set count 0
set index 0
foreach centre $centres {
    lassign $centre x y
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    incr index
    set low [odb::dbNet_create $block spare_${index}_low]
    set cells [list tie_low $spare_tie_low tie_high $spare_tie_high]
    set number 0
    foreach gate $spare_gates { lappend cells gate[incr number] $gate }
    lappend cells flop $spare_flop
    set width 0
    foreach {role master} $cells { incr width [[$db findMaster $master] getWidth] }
    set left [expr {$x - $width / 2}]
    foreach {role master_name} $cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${index}_$role]
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        set left [expr {$left + [$master getWidth]}]
        foreach mterm [$master getMTerms] {
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {$role eq "tie_low" && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $low
            } elseif {$role eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
        incr count
    }
}
global_connect
puts "spares: [llength $centres] clusters of [expr {$count / [llength $centres]}] cells, $count spare cells"

write_db $build/5_spare.odb
write_def $build/5_spare.def
write_verilog $build/5_spare.v
