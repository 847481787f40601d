# Picture of the routed Release 2.2 block

set tech $::env(FLOW_PLATFORM)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout
read_lef $tech/asap7_tech_m7.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)

# Draw cells, macros and pins without the supply grid
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/* false} $::env(PICTURE_PNG)
