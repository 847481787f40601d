# Release 2.0.1 change picture

set tech $::env(FLOW_PLATFORM)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $tech/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set area $::env(PICTURE_AREA)
lassign $area left bottom right top

# Find the changed nets
set nets {}
set unwired {}
foreach name $::env(PICTURE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "picture: FAIL, no net $name"
        exit 1
    }
    lappend nets $net
    if {[$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}
puts "picture: [llength $nets] nets, [llength $unwired] without wires: $unwired"

# Collect the bridge's cells and the spare cells on the changed nets
set bridge {}
foreach inst [$block getInsts] {
    if {[string match u_bridge* [$inst getName]]} {
        lappend bridge $inst
    }
}
set spares [dict create]
foreach net $nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            dict set spares [$inst getName] $inst
        }
    }
}
if {[llength $bridge] == 0 || [dict size $spares] == 0} {
    puts "picture: FAIL, [llength $bridge] bridge cells and [dict size $spares] spare cells"
    exit 1
}
puts "picture: [llength $bridge] bridge cells, [dict size $spares] spare cells: [lsort [dict keys $spares]]"

# Return the box around some instances in microns
proc box_of {insts} {
    set box [[lindex $insts 0] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}]
}

# Label every spare group to the right of its cells
set labels {}
set groups [dict create]
dict for {name inst} $spares {
    regexp {^spare_[0-9]+} $name group
    dict lappend groups $group $inst
}
dict for {group insts} $groups {
    lassign [box_of $insts] x0 y0 x1 y1
    lappend labels [list -position [list [expr {$x1 + 0.4}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
        -color yellow $group]
}

# Label the bridge to the left of its lowest cells in the picture, and the die edge below the edge
set shown {}
foreach inst $bridge {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend shown $inst
    }
}
if {[llength $shown] > 0} {
    lassign [box_of $shown] x0 y0 x1 y1
    lappend labels [list -position [list [expr {$x0 - 0.4}] [expr {$y0 + 1}]] -anchor "right center" -color green u_bridge]
}
set die [$block getDieArea]
lappend labels [list -position [list [expr {$right - 0.5}] [expr {[ord::dbu_to_microns [$die yMin]] - 0.3}]] \
    -anchor "top right" -color white "die edge"]

# Draw in a hidden window, because highlights, selections and labels need the GUI to be running.
# The spare cells are selected as well as highlighted, so that they get a bright outline over the dim fill.
# Highlight groups 0, 1 and 2 are green, yellow and cyan, the colors that the labels repeat.
file delete $::env(PICTURE_PNG)
gui::show {
    foreach inst $bridge {
        gui::highlight_inst [$inst getName] 0
    }
    foreach name [dict keys $spares] {
        gui::highlight_inst $name 1
        gui::selection_add_inst $name
    }
    foreach net $nets {
        gui::highlight_net [$net getName] 2
    }
    foreach label $labels {
        add_label {*}$label
    }
    save_image -area $area -resolution $::env(PICTURE_RESOLUTION) -display_option {Layers/* false} \
        -display_option {Instances/* false} $::env(PICTURE_PNG)
    gui::hide
} false
if {![file exists $::env(PICTURE_PNG)]} {
    puts "picture: FAIL, no image written"
    exit 1
}
puts "picture: wrote $::env(PICTURE_PNG)"
