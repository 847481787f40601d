# Release 2.0 floorplan, macros and pins

source flow/v2/settings.tcl
set build $::env(FLOW_BUILD)
set tech $::env(FLOW_PLATFORM)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, cells and netlist
read_lef $tech/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/libraries.tcl
read_verilog $::env(FLOW_NETLIST)
link_design dba_top
read_sdc sdc/dba_func.sdc

# Make the die, rows and tracks
source $build/floorplan/plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $tech/make_tracks.tcl

# Place each macro in its channel's strip, by the unit that holds it
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![regexp {channel\\?\[?(\d+)\\?\]?\.u_channel\.u_(onu_table|map_store|descriptor_store)\.} $name -> channel role]} {
        error "floorplan: $name names no channel and unit"
    }
    set found 0
    foreach place $macro_places {
        lassign $place place_role place_master place_channel x y orientation
        if {$place_role ne $role || $place_channel != $channel} continue
        if {$place_master ne [[$inst getMaster] getName]} { error "floorplan: $name is no $place_master" }
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        puts "floorplan: $name at $x $y $orientation"
        incr placed
        incr found
    }
    if {$found != 1} { error "floorplan: $found places for $name" }
}
if {$placed != [llength $macro_places]} { error "floorplan: placed $placed macros of [llength $macro_places]" }

# Place the pins
source $build/floorplan/pins.tcl

# Thin the cells in front of each macro's pins, so that their wires can reach them
set dbu [$block getDbUnitsPerMicron]
foreach box $soft_blockages {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $pin_side_density
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
