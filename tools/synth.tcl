# Synthesis of dba_top

lassign $argv out_dir
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 8

# Read the slow corner, LVT first so that it sets the time unit, flops and buffers
foreach vt {LVT RVT} {
    foreach group {AO OA SIMPLE} {
        read_liberty $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last, since their views are in ns and pF
read_liberty $libs/fakeregfile_128x64.lib
read_liberty $libs/fakeram_256x64.lib
read_lef $::env(FLOW_TECH_LEF)
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Bar cells without a scan twin, and those the platform bars for routing
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register of the RTL, in its own polarity, for the register check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top dba_top {*}$rtl_files
link_design dba_top
read_sdc -read_dir /opt/signoff $::env(FLOW_FUNC_SDC)

# Build
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
write_netlist $out_dir/dba_top.v
