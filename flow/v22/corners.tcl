# Libraries by corner, Release 2.2: every threshold voltage that its settings name

set liberty_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {![info exists corners]} { set corners {slow SS fast FF} }
define_corners {*}[dict keys $corners]

# Read the cells of each corner and threshold voltage, LVT first
dict for {corner suffix} $corners {
    foreach vt $flow_vts {
        foreach group {AO OA SIMPLE} {
            read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }

    # Read the macros' typical view, the only one they have, at every corner
    read_liberty -corner $corner $liberty_dir/fakeregfile_128x64.lib
    read_liberty -corner $corner $liberty_dir/fakeram_256x64.lib
}

set_dont_use $dont_use_cells
