# Release 2.0 sign-off: descriptors in a register file a channel, gated macro clocks, own outline and spare cells

include = "signoff/dba.limits.toml"
name = "dba2"
design = "build/v2/design.json"

# The netlist synthesized from the release 2.0 RTL, and its layout with the bus port's mend on spare cells
[files]
synth = "build/v2/synth_mended/dba_top.v"
def = "build/v2/11_mend.def"
gds = "build/v2/dba_top.gds"

# The technology LEF with every layer and via above M7 removed, which the layout was made with
[platform]
lef = ["build/v2/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["sdc/dba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dba_shift.sdc"]

# Own behavioural models: the kit's regfile model has other ports, and its RAM model ORs writes
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by the flow after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.busy", "u_bridge.release_count[2]"]
reason = "the bridge's four-phase handshake: the request enters the core through three flip-flops, acknowledge, core busy and core running enter the fabric through two, and each level holds until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_write_data"]
to = ["u_bridge.reg_write", "u_bridge.reg_address", "u_bridge.reg_write_data"]
reason = "held from the start of the request until its acknowledge, and captured behind a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_error", "u_regs.reg_read_data"]
to = ["u_bridge.bus_error", "u_ahb.ahb_hrdata"]
reason = "held by the registers from their response until the next request, and taken on the fabric side once the synchronized acknowledge completes the access"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through dba_reset_sync"

[[allow]]
what = "unread_input"
names = ["req*_data[40]", "req*_data[41]", "req*_data[42]", "req*_data[43]", "req*_data[44]", "req*_data[45]",
         "req*_data[46]", "req*_data[47]"]
reason = "bits 47 to 40 of a request word are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as are IDLE and BUSY, so only bit 1 of HTRANS is read"

# The outline of release 2.0, fixed after its first full pass at 46% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32149

[[goal]]
figure = "synth_cells"
max = 55200

# Metal-only change of the routed database: the bus port's mend on spare cluster 5
# spare_5_flop has its clock pin moved from clknet_leaf_229_core_clk to clknet_leaf_6_fabric_clk, so the clock tree's
# sinks differ there. Every other clock tree cell, place and sink is held.
[frozen]
start = "build/v2/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_5_flop"]
reason = "the bus port's mend rewires 9 pins of the routed database onto 4 spare cells of cluster 5 and existing nets, and routes only the nets whose pins change"

# Bounds that the specification derives for the change: no cell added, removed, resized or moved, and the 5 nets of
# the routed database whose pins change with the 4 new nets of the spare cells' outputs routed again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# Hand-off views of release 2.0, which make v2-views-commit copies from the build folder

[[rebuilt]]
committed = "views/2.0/dba_top.lef"
built = "build/v2/views/dba_top.lef"

[[rebuilt]]
committed = "views/2.0/dba_top_SS.lib"
built = "build/v2/views/dba_top_SS.lib"

[[rebuilt]]
committed = "views/2.0/dba_top_TT.lib"
built = "build/v2/views/dba_top_TT.lib"

[[rebuilt]]
committed = "views/2.0/dba_top_FF.lib"
built = "build/v2/views/dba_top_FF.lib"

[[rebuilt]]
committed = "views/2.0/dba_func.sdc"
built = "build/v2/views/dba_func.sdc"

[[rebuilt]]
committed = "views/2.0/dba_shift.sdc"
built = "build/v2/views/dba_shift.sdc"
