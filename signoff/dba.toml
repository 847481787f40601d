include = "signoff/dba.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dba_top.v"
def = "build/flow/8_route.def"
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
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through dba_reset_sync"
