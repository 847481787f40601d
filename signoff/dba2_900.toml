# Release 2.1 sign-off: release 2.0's RTL with release 2.1's bridge, outline and pins, closed at a 900 MHz core clock

include = "signoff/dba_900.limits.toml"
name = "dba2_900"
design = "build/v21/design.json"

# The netlist synthesized from the release 2.1 RTL against the 900 MHz constraints, and its layout
[files]
synth = "build/v21/synth/dba_top.v"
def = "build/v21/10_eco.def"
gds = "build/v21/dba_top.gds"

# The technology LEF with every layer and via above M7 removed, which the layout was made with
[platform]
lef = ["build/v21/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["sdc/dba_func_900.sdc"]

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

# Release 2.0's outline, which release 2.1 keeps
[[goal]]
figure = "die_area_um2"
max = 32149

[[goal]]
figure = "synth_cells"
max = 55200

# Hand-off views of release 2.1, which make v21-views-commit copies from the build folder

[[rebuilt]]
committed = "views/2.1/dba_top.lef"
built = "build/v21/views/dba_top.lef"

[[rebuilt]]
committed = "views/2.1/dba_top_SS.lib"
built = "build/v21/views/dba_top_SS.lib"

[[rebuilt]]
committed = "views/2.1/dba_top_TT.lib"
built = "build/v21/views/dba_top_TT.lib"

[[rebuilt]]
committed = "views/2.1/dba_top_FF.lib"
built = "build/v21/views/dba_top_FF.lib"

[[rebuilt]]
committed = "views/2.1/dba_func.sdc"
built = "build/v21/views/dba_func.sdc"

[[rebuilt]]
committed = "views/2.1/dba_shift.sdc"
built = "build/v21/views/dba_shift.sdc"
