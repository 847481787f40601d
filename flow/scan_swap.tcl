# Scan flop swap

set build $::env(FLOW_BUILD)
read_db $build/2_grid.odb
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan_swap: no net scan_en" }

# Swap each plain flop for its scan twin under the same name
# The twin has two more pins, so a new instance takes the old one's place and nets.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} continue
    set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN VDD VSS} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }

    # Hold each flop on itself in shift until the chains are stitched
    [$scan findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} { error "scan_swap: $name drives nothing" }
    [$scan findITerm SI] connect $output
    incr swapped
}
puts "scan_swap: swapped $swapped flops"

# Refuse any flop left without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF} $master] && ![regexp {^DFFASRHQN} $master]} { error "scan_swap: $master left at [$inst getName]" }
}

write_db $build/3_scan.odb
write_def $build/3_scan.def
