# Tool commands of the flow

FLOW_THREADS ?= 8

# Synthesis: $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = FLOW_FUNC_SDC=$(2) gatesyn tools/synth.tcl $(1) $(3)

# Summary of a synthesis log: cells, registers, area and the estimated clock
synthesis_summary = grep -h "\[FLOW-040\]\|^Error" $(1) || true

# Layout stages and checks: $(call lay_out,SCRIPT), a script of OpenROAD commands
lay_out = laypnr -threads $(FLOW_THREADS) -exit $(1)

# Hold repair after routing: pad only the ends that miss the margin, since the router's repair
# otherwise keeps slack in hand at every end near it (2,066 buffers on scan inputs for 15 ends)
hold_repair_options := -hold_missed_only

# Pictures: $(call draw,SCRIPT)
draw = QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -exit $(1)

# Equivalence of a netlist with the RTL: $(call prove_equal,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
prove_equal = python3 tools/equivalence.py --work $(1) --netlist $(2) --stages $(3) --threads $(FLOW_THREADS) $(4)

# Versions, for the checksums that decide when a stage is redone
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1; eqcheck --version 2>&1 | head -1)
