# Map output registers in the east column

set block [ord::get_db_block]
set halo_dbu [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Find each channel's map store by master
set stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {![regexp {channel\\?\[?(\d+)} [$inst getName] -> channel]} { error "output_registers: [$inst getName] names no channel" }
    dict set stores $channel [$inst getBBox]
}

# Trace a port back through buffers and inverters to the register that drives it
proc output_register {net} {
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} { return $inst }
        if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Keep each channel's output registers between its map store and the east edge
set kept 0
set missing {}
dict for {channel box} $stores {
    set region [odb::dbRegion_create $block map_output_$channel]
    odb::dbBox_create $region [expr {[$box xMax] + $halo_dbu}] [$box yMin] [$core xMax] [$box yMax]
    $region setRegionType INCLUSIVE
    foreach bterm [$block getBTerms] {
        if {![regexp "^map${channel}_" [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
        set register [output_register [$bterm getNet]]
        if {$register eq ""} {
            lappend missing [$bterm getName]
            continue
        }
        $region addInst $register
        incr kept
    }
}
puts "output_registers: $kept registers kept in the east column, [llength $missing] map outputs without a register [lrange $missing 0 3]"
