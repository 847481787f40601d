# Libraries of the slow corner, release 2.2: every threshold voltage that its settings name

set platform $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform/lib/NLDM

# Read the cells of each threshold voltage, LVT first
foreach vt $flow_vts {
    foreach group {AO OA SIMPLE} {
        read_liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros, which have a typical view only
read_liberty $liberty_dir/fakeregfile_128x64.lib
read_liberty $liberty_dir/fakeram_256x64.lib

# Bar cells without a scan twin, and those the platform bars for routing
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
