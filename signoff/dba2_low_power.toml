# Release 2.2 sign-off: release 2.1's RTL with more clock gating, at 800 MHz in release 2.0's footprint, with a power bound

include = "signoff/dba.limits.toml"
name = "dba2_low_power"
design = "build/v22/design.json"

# The netlist synthesized from the release 2.2 RTL, and its layout
[files]
synth = "build/v22/synth/dba_top.v"
def = "build/v22/10_eco.def"
gds = "build/v22/dba_top.gds"

# The technology LEF with every layer and via above M7 removed, which the layout was made with
[platform]
lef = ["build/v22/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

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
reason = "the scan chains are stitched by the flow after detailed placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.busy", "u_bridge.core_running_q", "u_bridge.core_token",
        "u_bridge.token_taken"]
reason = "the bridge's four-phase handshake and reset token: the request enters the core through three flip-flops and the taken token through four, acknowledge, core busy, the core running level and the core's reset token enter the fabric through two, and each level holds until the other side answers or the next core reset"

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
from = ["u_bridge.answer_error"]
to = ["u_bridge.bus_error"]
reason = "set by the bridge's core side with its acknowledge and held until the request falls, and taken on the fabric side once the synchronized acknowledge completes the access"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through dba_reset_sync; the core reset also has a synchronizer on the fabric clock in the bridge, whose output, the bus side's own view of the core reset, is sampled by one flip-flop (u_bridge.core_out_of_reset) that every decision of the bus side reads"

[[allow]]
what = "unread_input"
names = ["req*_data[40]", "req*_data[41]", "req*_data[42]", "req*_data[43]", "req*_data[44]", "req*_data[45]",
         "req*_data[46]", "req*_data[47]"]
reason = "bits 47 to 40 of a request word are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, as are IDLE and BUSY, so only bit 1 of HTRANS is read"

# Release 2.0's outline and cell bound, which release 2.2 keeps
[[goal]]
figure = "die_area_um2"
max = 32149

[[goal]]
figure = "synth_cells"
max = 55200

# Release 2.0's footprint: outline, pins and pin order against its final layout
# The M7 supply straps are not kept by this table; the footprint check of the abstract holds them to views/2.0.
[frozen]
start = "build/v2/11_mend.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is a new layout for release 2.0's place in the top, so only its footprint is held"

# Standard-cell power at SS on the locked workload: at least 15% below release 2.0's 7.0074 mW by the same method
# The macros' figure holds their Liberty power and the 32.0 mW that the limits state for the 12 macros, so the
# difference is the standard cells alone (specification, Power baseline of release 2.0).
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 5.956

# The macros' Liberty power no higher than release 2.0's 4.3353 mW, so that no macro saving stands in for the cells
[[goal]]
figure = "macro_liberty_power_mw"
value = "macro_power_mw - 32.0"
max = 4.3354

# Hand-off views of release 2.2, which make v22-views-commit copies from the build folder

[[rebuilt]]
committed = "views/2.2/dba_top.lef"
built = "build/v22/views/dba_top.lef"

[[rebuilt]]
committed = "views/2.2/dba_top_SS.lib"
built = "build/v22/views/dba_top_SS.lib"

[[rebuilt]]
committed = "views/2.2/dba_top_TT.lib"
built = "build/v22/views/dba_top_TT.lib"

[[rebuilt]]
committed = "views/2.2/dba_top_FF.lib"
built = "build/v22/views/dba_top_FF.lib"

[[rebuilt]]
committed = "views/2.2/dba_func.sdc"
built = "build/v22/views/dba_func.sdc"

[[rebuilt]]
committed = "views/2.2/dba_shift.sdc"
built = "build/v22/views/dba_shift.sdc"
