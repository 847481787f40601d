# Timing of the final Release 2.2 database in one mode

source flow/v22/settings.tcl
set final $::env(FLOW_FINAL)
set mode $::env(FLOW_MODE)
read_db $final.odb
source flow/v22/corners.tcl
set ::clock_tree_built 1
read_sdc [dict get {func sdc/dba_func.sdc shift sdc/dba_shift.sdc} $mode]

# Derate the macros as sign-off does, since they have only a typical view
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.9 $macro_cells
set_timing_derate -late -cell_delay 1.1 $macro_cells

# Load the extracted wires at each corner
foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
}

# Report the worst setup and hold at each corner
foreach corner {slow fast} {
    foreach delay {max min} {
        set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
        if {$path eq ""} {
            error "final_timing: no $delay path in $mode at the $corner corner"
        }
        puts [format "final_timing: %s %s %s %+.1f ps at %s" $mode $corner [dict get {max setup min hold} $delay] \
            [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}
