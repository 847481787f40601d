# Release 2.0.1 sign-off: release 2.1's bridge rule as a metal-only change of release 2.0's final layout, on its spare cells

include = "signoff/dba.limits.toml"
name = "dba2_eco"
design = "build/v201/design.json"

# The netlist synthesized from the patched release 2.0 RTL, and the changed layout
[files]
synth = "build/v201/synth/dba_top.v"
def = "build/v201/10_eco.def"
gds = "build/v201/dba_top.gds"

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

# The bus side's view of the core reset: the pin through two spare flip-flops moved onto the fabric clock tree
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["spare_3_flop"]
modes = ["func"]
reason = "the core reset pin, sampled on fabric_clk by spare_3_flop and spare_9_flop, whose inverting output is the bus side's view of the core reset; the pin is asynchronous to fabric_clk, and the two flip-flops have no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.busy", "spare_1_flop", "spare_7_flop"]
reason = "the bridge's four-phase handshake and the core's reset token: the request enters the core through three flip-flops, acknowledge, core busy, the running level kept by spare_1_flop and the token kept by spare_7_flop enter the fabric through two, and each level holds until the other side answers or the next core reset"

# The taken token returns to the core through four spare flip-flops, one more than the request
[[crossing]]
scheme = "synchroniser"
from = ["spare_15_flop"]
stages = 4
reason = "the token that the bus side has taken, kept by spare_15_flop on fabric_clk and sampled by spare_16_flop, spare_20_flop, spare_21_flop and spare_14_flop on core_clk; it changes at most once in each core reset, and only after the core has stopped running"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_write", "u_bridge.held_address", "u_bridge.held_write_data"]
to = ["u_bridge.reg_write", "u_bridge.reg_address", "u_bridge.reg_write_data"]
reason = "held from the start of the request until its acknowledge, and captured behind a clock gate that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_regs.reg_read_data"]
to = ["u_ahb.ahb_hrdata"]
reason = "held by the registers from their response until the next request, and taken on the fabric side once the synchronized acknowledge completes the access"

[[crossing]]
scheme = "qualified"
from = ["spare_11_flop"]
to = ["u_bridge.bus_error"]
reason = "the answer's error bit, kept by spare_11_flop on core_clk: set with the acknowledge and held until the request falls, and taken on the fabric side once the synchronized acknowledge completes the access"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through dba_reset_sync; the core reset pin also enters the bridge's view of it through two plain flip-flops on fabric_clk, listed above"

[[allow]]
what = "unread_input"
names = ["req*_data[40]", "req*_data[41]", "req*_data[42]", "req*_data[43]", "req*_data[44]", "req*_data[45]",
         "req*_data[46]", "req*_data[47]"]
reason = "bits 47 to 40 of a request word are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as are IDLE and BUSY, so only bit 1 of HTRANS is read"

# Release 2.0's goals: its outline, fixed after its first full pass at 46% starting utilization, and its cell bound
[[goal]]
figure = "die_area_um2"
max = 32149

[[goal]]
figure = "synth_cells"
max = 55200

# Metal-only change of release 2.0's final layout
# Seven spare flip-flops have their clock pins moved from a core_clk leaf to a fabric_clk leaf, so the clock tree's
# sinks differ there (specification, Release 2.0.1): spare_3_flop and spare_2_flop join clknet_leaf_4_fabric_clk,
# spare_9_flop and spare_15_flop join clknet_leaf_2_fabric_clk, spare_8_flop joins clknet_leaf_3_fabric_clk, and
# spare_4_flop and spare_10_flop join clknet_leaf_5_fabric_clk. Every other clock tree cell, place and sink is held.
[frozen]
start = "build/v2/11_mend.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_3_flop", "spare_9_flop", "spare_2_flop", "spare_8_flop", "spare_15_flop", "spare_4_flop", "spare_10_flop"]
reason = "release 2.0.1 rewires 96 pins of release 2.0's final layout onto 42 of its spare cells and existing nets, and routes only the nets whose pins change"

# Bounds that the specification derives for the change: no cell added, removed, resized or moved, and the 47 nets of
# release 2.0 whose pins change with the 42 new nets of the spare cells' outputs routed again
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
max = 89

# Hand-off views of release 2.0.1, which make v201-views-commit copies from the build folder

[[rebuilt]]
committed = "views/2.0.1/dba_top.lef"
built = "build/v201/views/dba_top.lef"

[[rebuilt]]
committed = "views/2.0.1/dba_top_SS.lib"
built = "build/v201/views/dba_top_SS.lib"

[[rebuilt]]
committed = "views/2.0.1/dba_top_TT.lib"
built = "build/v201/views/dba_top_TT.lib"

[[rebuilt]]
committed = "views/2.0.1/dba_top_FF.lib"
built = "build/v201/views/dba_top_FF.lib"

[[rebuilt]]
committed = "views/2.0.1/dba_func.sdc"
built = "build/v201/views/dba_func.sdc"

[[rebuilt]]
committed = "views/2.0.1/dba_shift.sdc"
built = "build/v201/views/dba_shift.sdc"
