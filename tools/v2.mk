# Tool commands of the release 2.0 flow

# Timing read as the sign-off reads it, in the timer that its timing checks run: $(call time_as_signoff,SCRIPT)
time_as_signoff = openroad -threads $(FLOW_THREADS) -exit $(1)

# Equivalence of a netlist that uses every threshold voltage with the RTL: $(call prove_equal_all_vts,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
prove_equal_all_vts = python3 tools/equivalence.py --work $(1) --netlist $(2) --stages $(3) --threads $(FLOW_THREADS) --vts LVT RVT SLVT -- $(4)
