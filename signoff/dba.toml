include = "signoff/dba.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dba_top.v"
def = "build/flow/9_eco.def"
gds = "build/flow/dba_top.gds"

# The technology LEF with every layer and via above M7 removed, which the layout was made with
[platform]
lef = ["build/flow/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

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

# Invariant assertions behind the control mutants that no port shows, each broken once in the RTL
[[fault]]
patch = "tests/faults/drain_record.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_merge: record in S2 during the drain"

[[fault]]
patch = "tests/faults/reopen_overread.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_merge: reopen pass reads a descriptor at or beyond descriptor_count"

[[fault]]
patch = "tests/faults/walker_overread.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_map_out: walker reads a descriptor at or beyond descriptor_count"

[[fault]]
patch = "tests/faults/error_without_done.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_ahb: bus_error used without bus_done to end the access"

[[fault]]
patch = "tests/faults/read_without_done.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_ahb: bus_error used without bus_done to load the read data"

[[fault]]
patch = "tests/faults/error_outside_done.patch"
command = 'tb/run.sh || { grep -h "Assertion failed" build/tb/logs/*.log; false; }'
says = "dba_bridge: bus_error changed without bus_done"

# Hand-off views, which make views-commit copies from the build folder

[[rebuilt]]
committed = "views/dba_top.lef"
built = "build/flow/views/dba_top.lef"

[[rebuilt]]
committed = "views/dba_top_SS.lib"
built = "build/flow/views/dba_top_SS.lib"

[[rebuilt]]
committed = "views/dba_top_TT.lib"
built = "build/flow/views/dba_top_TT.lib"

[[rebuilt]]
committed = "views/dba_top_FF.lib"
built = "build/flow/views/dba_top_FF.lib"

[[rebuilt]]
committed = "views/dba_func.sdc"
built = "build/flow/views/dba_func.sdc"

[[rebuilt]]
committed = "views/dba_shift.sdc"
built = "build/flow/views/dba_shift.sdc"
