# Release 2.0 static drop with the M7 straps fed at their ends only

include = "signoff/dba.limits.toml"
design = "build/v2/design.json"

# The final layout, as the whole sign-off reads it
[files]
synth = "build/v2/synth_mended/dba_top.v"
def = "build/v2/11_mend.def"
gds = "build/v2/dba_top.gds"

[platform]
lef = ["build/v2/platform/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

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

# One feed point 0.2 um inside the south and the north end of each full-height M7 strap (y 1.071 to 225.729).
# The three short M7 pieces of each net beside the ONU tables get no feed of their own, since a top fed from
# the edges cannot reach them.
[power]
sources.VDD = [
    ["M7", 6.52, 1.271], ["M7", 6.52, 225.529],
    ["M7", 28.12, 1.271], ["M7", 28.12, 225.529],
    ["M7", 49.72, 1.271], ["M7", 49.72, 225.529],
    ["M7", 71.32, 1.271], ["M7", 71.32, 225.529],
    ["M7", 92.92, 1.271], ["M7", 92.92, 225.529],
    ["M7", 114.52, 1.271], ["M7", 114.52, 225.529],
    ["M7", 136.12, 1.271], ["M7", 136.12, 225.529],
]
sources.VSS = [
    ["M7", 5.88, 1.271], ["M7", 5.88, 225.529],
    ["M7", 27.48, 1.271], ["M7", 27.48, 225.529],
    ["M7", 49.08, 1.271], ["M7", 49.08, 225.529],
    ["M7", 70.68, 1.271], ["M7", 70.68, 225.529],
    ["M7", 92.28, 1.271], ["M7", 92.28, 225.529],
    ["M7", 113.88, 1.271], ["M7", 113.88, 225.529],
    ["M7", 135.48, 1.271], ["M7", 135.48, 225.529],
]
