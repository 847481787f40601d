# Static drop with the M7 straps fed at their ends only

include = "signoff/dba.limits.toml"
design = "design.json"

# The final layout, as the whole sign-off reads it
[files]
synth = "build/flow/synth/dba_top.v"
def = "build/flow/9_eco.def"
gds = "build/flow/dba_top.gds"

[platform]
lef = ["build/flow/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["sdc/dba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dba_shift.sdc"]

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

# One feed point 0.2 um inside the south and the north end of each full-height M7 strap (y 1.071 to 286.209).
# The four short M7 pieces of each net beside the ONU tables get no feed of their own, since a top fed from
# the edges cannot reach them.
[power]
sources.VDD = [
    ["M7", 6.52, 1.271], ["M7", 6.52, 286.009],
    ["M7", 28.12, 1.271], ["M7", 28.12, 286.009],
    ["M7", 49.72, 1.271], ["M7", 49.72, 286.009],
    ["M7", 71.32, 1.271], ["M7", 71.32, 286.009],
    ["M7", 92.92, 1.271], ["M7", 92.92, 286.009],
    ["M7", 114.52, 1.271], ["M7", 114.52, 286.009],
    ["M7", 136.12, 1.271], ["M7", 136.12, 286.009],
    ["M7", 157.72, 1.271], ["M7", 157.72, 286.009],
]
sources.VSS = [
    ["M7", 5.88, 1.271], ["M7", 5.88, 286.009],
    ["M7", 27.48, 1.271], ["M7", 27.48, 286.009],
    ["M7", 49.08, 1.271], ["M7", 49.08, 286.009],
    ["M7", 70.68, 1.271], ["M7", 70.68, 286.009],
    ["M7", 92.28, 1.271], ["M7", 92.28, 286.009],
    ["M7", 113.88, 1.271], ["M7", 113.88, 286.009],
    ["M7", 135.48, 1.271], ["M7", 135.48, 286.009],
    ["M7", 157.08, 1.271], ["M7", 157.08, 286.009],
]
