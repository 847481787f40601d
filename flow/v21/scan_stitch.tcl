# Scan stitching by location, release 2.1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort the scan flops by clock
proc scan_flops {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}
set core_flops [scan_flops core_clk]
set fabric_flops [scan_flops fabric_clk]
set all_scan 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr all_scan }
}
if {$all_scan != [llength $core_flops] + [llength $fabric_flops]} {
    error "scan_stitch: $all_scan scan flops, [llength $core_flops] on core_clk and [llength $fabric_flops] on fabric_clk"
}

# Find the flops that take data from the other clock, synchronizer first stages among them
set domain {}
foreach inst $core_flops { dict set domain [$inst getName] core_clk }
foreach inst $fabric_flops { dict set domain [$inst getName] fabric_clk }
# Every register is a sender, the unscanned reset synchronizer stages too, since the bridge samples the core's
# reset synchronizer on the fabric clock.
set receivers {}
foreach clock {core_clk fabric_clk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        foreach output [list [$inst findITerm QN] [$inst findITerm Q]] {
            if {$output eq "NULL" || $output eq ""} continue
            foreach receiver [get_fanout -from [sta::db_to_sta_pin $output] -endpoints_only -only_cells] {
                if {[get_full_name $receiver] eq ""} continue
                set name [[sta::sta_to_db_inst $receiver] getName]
                if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} { dict set receivers $name 1 }
            }
        }
    }
}

# Order flops along a serpentine path through lanes of the given height
proc serpentine {flops lane_height} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set lane [expr {int($y / $lane_height)}]
        set key [expr {$lane % 2 ? -$x : $x}]
        lappend keyed [list $lane $key $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Cut the core flops into regions of equal count, south to north
set core_chains [expr {$scan_chains - 1}]
set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $core_flops]
set chains {}
set per_chain [expr {double([llength $by_height]) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {int(round($chain * $per_chain))}]
    set last [expr {int(round(($chain + 1) * $per_chain)) - 1}]
    dict set chains $chain [serpentine [lrange $by_height $first $last] [expr {5 * $dbu}]]
}
dict set chains $fabric_chain [serpentine $fabric_flops [expr {5 * $dbu}]]

# Keep those flops off the ends of the chains
dict for {chain flops} $chains {
    set end [expr {[llength $flops] - 1}]
    while {$end >= 0 && [dict exists $receivers [[lindex $flops $end] getName]]} { incr end -1 }
    if {$end < 0} { error "scan_stitch: every flop of chain $chain takes data from the other clock" }
    set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
    dict set chains $chain $flops
}

# Connect a bit of a port to a net of its own name, made if needed
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Stitch each chain from its scan input to its scan output
set listing {}
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    lappend listing "chain $chain [llength $flops] [lmap inst $flops { $inst getName }]"
    puts "scan_stitch: chain $chain with [llength $flops] flops"

    # Remove the tie that held the scan output low
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set driver [lindex [$tied getITerms] 0]
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $tied
        set tied [lindex $inputs 0]
        if {$tied eq ""} { set tied NULL }
    }
}
puts "scan_stitch: [dict size $receivers] flops that take data from the other clock kept off chain ends"
set stream [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $stream [join $listing \n]
close $stream
