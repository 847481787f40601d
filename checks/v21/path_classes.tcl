# Worst setup slack by path class of a routed database

foreach name {CHECK_DATABASE CHECK_SPEF CHECK_SDC CHECK_LABEL} {
    if {![info exists ::env($name)]} { puts "path_classes: FAIL, $name is not set"; exit 1 }
}
source flow/v21/settings.tcl
source flow/v21/classes.tcl
read_db $::env(CHECK_DATABASE)

# Time the slow corner alone, on the extracted wires, with the macros derated as the sign-off does
set corners {slow SS}
source flow/v21/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.9 $macro_cells
set_timing_derate -late -cell_delay 1.1 $macro_cells
read_spef -corner slow $::env(CHECK_SPEF)
report_path_classes $::env(CHECK_LABEL)

# Count the cells of each class's worst path by threshold voltage, and the SLVT cells on all of its worst ends
set worst [dict create]
set slvt_cells [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -path_group core_clk -group_path_count 30000 -endpoint_path_count 1] {
    set class [path_class [get_full_name [[$path startpoint] pin]] [get_full_name [$path pin]]]
    if {![dict exists $worst $class]} { dict set worst $class $path }
    foreach pin [[$path path] pins] {
        set cell [[$pin instance] cell]
        if {[string match *_ASAP7_75t_SL [get_name $cell]]} { dict set slvt_cells $class [get_full_name [$pin instance]] 1 }
    }
}
foreach class [lsort [dict keys $worst]] {
    set counts [dict create L 0 R 0 SL 0]
    set seen {}
    foreach pin [[[dict get $worst $class] path] pins] {
        set inst [get_full_name [$pin instance]]
        if {$inst in $seen} continue
        lappend seen $inst
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_name [[$pin instance] cell]] -> suffix]} { dict incr counts $suffix }
    }
    set distinct [expr {[dict exists $slvt_cells $class] ? [dict size [dict get $slvt_cells $class]] : 0}]
    puts [format "classes: %s %-22s worst path LVT %d, RVT %d, SLVT %d; %d SLVT cells on the class's worst paths" $::env(CHECK_LABEL) $class \
        [dict get $counts L] [dict get $counts R] [dict get $counts SL] $distinct]
}
