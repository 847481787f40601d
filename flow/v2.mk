# Release 2.0 flow

# The release 1.x rules that take the build folder as a variable run for release 2.0 in a sub-make,
# which skips this file so that its targets and those of flow.mk never name the same file.
ifndef V2_REUSE

include tools/v2.mk

V2_BUILD ?= build/v2
V2_SOURCE := $(V2_BUILD)/source
V2_PLATFORM := $(V2_BUILD)/platform
V2_FILE_LIST := rtl/v2/files.f
V2_COPIED := $(shell find design.json rtl tb model tests sim -type f -not -path '*/__pycache__/*' | sort)
V2_RTL := $(addprefix $(V2_SOURCE)/,$(shell cat $(V2_FILE_LIST) 2>/dev/null))
V2_NETLIST := $(V2_BUILD)/synth/dba_top.v
V2_ROUTED := $(V2_BUILD)/10_eco
V2_FINAL := $(V2_BUILD)/11_mend
# Release 2.0 is laid out from its RTL without the bus port's owed-ERROR mend, which its final layout then takes as a
# metal-only change on its spare cells, so that its place in the top keeps its timing
V2_BASE := $(V2_BUILD)/base
V2_BASE_RTL := $(addprefix $(V2_BASE)/,$(shell cat $(V2_FILE_LIST) 2>/dev/null))
V2_MEND := eco/owed_error.patch
V2_MEND_MAPPING := flow/v2/mend_mapping.tsv
V2_MENDED_NETLIST := $(V2_BUILD)/synth_mended/dba_top.v
V2_SETTINGS := flow/v2/settings.tcl
V2_COMMON := $(V2_SETTINGS) flow/settings.tcl flow/libraries.tcl sdc/dba_func.sdc sdc/dba_ports.sdc tools/tools.mk
V2_LEFS := $(V2_PLATFORM)/asap7_tech_m7.lef $(wordlist 2,5,$(LAYOUT_LEFS))
V2_CHECK_LEFS := $(V2_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
V2_LANES := 2 3
V2_SIGNOFF_JOBS ?= 4

# Release 1.x targets, run on the release 2.0 build
V2_MAKE := $(MAKE) --no-print-directory V2_REUSE=1 FLOW_BUILD=$(V2_BUILD) FLOW_FINAL=$(V2_FINAL) FLOW_PLATFORM=$(V2_PLATFORM) \
	SCAN_CHAINS=$(V2_BUILD)/scan_chains.txt CHECKS_BUILD=$(V2_BUILD)/checks

# A stage script of release 2.0: $(call v2_stage,SCRIPT)
v2_stage = FLOW_BUILD=$(V2_BUILD) FLOW_PLATFORM=$(V2_PLATFORM) $(call lay_out,$(1))

.PHONY: v2-source v2-bench v2-bench-four-state v2-synth v2-lanes v2-floorplan v2-place v2-cts v2-groute v2-route v2-eco \
	v2-mend v2-gds v2-views v2-views-commit v2-checks signoff-v2

# Copy the sources, apply the bench patch, and describe the copy with the release 2.0 RTL
$(V2_BUILD)/source.sum: FORCE
	$(call checksum,source,eco/bench.patch flow/v2/source.py $(V2_COPIED))
$(V2_BUILD)/design.json: $(V2_BUILD)/source.sum
	rm -rf $(V2_SOURCE)
	mkdir -p $(V2_SOURCE)
	cp -r rtl tb model tests sim design.json $(V2_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(V2_SOURCE) < eco/bench.patch
	python3 flow/v2/source.py --source $(V2_SOURCE) --files $(V2_FILE_LIST) --config flow/v2.mk --out $@
v2-source: $(V2_BUILD)/design.json

# Model, cases and testbench of the copy, on the release 2.0 RTL
v2-bench: $(V2_BUILD)/design.json
	cd $(V2_SOURCE) && python3 -m pytest -q model/test_model.py
	rm -rf $(V2_BUILD)/cases
	cp -r $(V2_SOURCE)/tests/cases $(V2_BUILD)/cases
	cd $(V2_SOURCE) && python3 model/gen_cases.py
	diff -r $(V2_BUILD)/cases $(V2_SOURCE)/tests/cases
	$(V2_SOURCE)/tb/run.sh

# The same runs in the four-state simulator, whose script the copy needs beside the bench
v2-bench-four-state: $(V2_BUILD)/design.json
	mkdir -p $(V2_SOURCE)/tools
	cp tools/simulate.sh $(V2_SOURCE)/tools/simulate.sh
	FOUR_STATE=1 $(V2_SOURCE)/tb/run.sh

# Technology with the stack cut to M7
$(V2_BUILD)/platform.sum: FORCE
	$(call checksum,platform,flow/tech/reduce_stack.py)
$(V2_PLATFORM)/asap7_tech_m7.lef: $(V2_BUILD)/platform.sum
	python3 flow/tech/reduce_stack.py --out $(V2_PLATFORM)

# Copy the RTL and take the mend back out, for the layout
$(V2_BUILD)/base.sum: FORCE
	$(call checksum,base,$(V2_MEND) $(shell find rtl -type f | sort))
$(V2_BASE)/copied: $(V2_BUILD)/base.sum
	rm -rf $(V2_BASE)
	mkdir -p $(V2_BASE)
	cp -r rtl $(V2_BASE)/
	patch -R -p1 -s --no-backup-if-mismatch -d $(V2_BASE) < $(V2_MEND)
	touch $@

# Synthesize the RTL as laid out with the release settings
$(V2_BUILD)/synth.sum: FORCE $(V2_BASE)/copied $(V2_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(V2_BASE_RTL),$(V2_BASE_RTL) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(V2_NETLIST): $(V2_BUILD)/synth.sum
	@test -n "$(V2_BASE_RTL)" || { echo "v2: $(V2_FILE_LIST) lists no RTL"; exit 1; }
	rm -rf $(V2_BUILD)/synth
	FLOW_TECH_LEF=$(V2_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V2_BUILD)/synth,sdc/dba_func.sdc,$(V2_BASE_RTL)) \
		> $(V2_BUILD)/synth.log 2>&1 || { tail -20 $(V2_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(V2_BUILD)/synth.log)

# Synthesize the release 2.0 RTL, mend included, for its sign-off
$(V2_BUILD)/synth_mended.sum: FORCE $(V2_BUILD)/design.json $(V2_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth_mended $(V2_RTL),$(V2_RTL) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(V2_MENDED_NETLIST): $(V2_BUILD)/synth_mended.sum
	@test -n "$(V2_RTL)" || { echo "v2: $(V2_FILE_LIST) lists no RTL"; exit 1; }
	rm -rf $(V2_BUILD)/synth_mended
	FLOW_TECH_LEF=$(V2_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V2_BUILD)/synth_mended,sdc/dba_func.sdc,$(V2_RTL)) \
		> $(V2_BUILD)/synth_mended.log 2>&1 || { tail -20 $(V2_BUILD)/synth_mended.log; exit 1; }
	@$(call synthesis_summary,$(V2_BUILD)/synth_mended.log)
v2-synth: $(V2_NETLIST) $(V2_MENDED_NETLIST)

# Synthesize a copy of the RTL for each count of candidate lanes, with the default of dba_top changed
$(foreach lanes,$(V2_LANES),$(V2_BUILD)-lanes/$(lanes)/synth.sum): $(V2_BUILD)-lanes/%/synth.sum: FORCE $(V2_BUILD)/design.json \
		$(V2_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,lanes $*,$(V2_RTL) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(V2_BUILD)-lanes/%/synth/dba_top.v: $(V2_BUILD)-lanes/%/synth.sum
	rm -rf $(V2_BUILD)-lanes/$*/rtl $(V2_BUILD)-lanes/$*/synth
	mkdir -p $(V2_BUILD)-lanes/$*/rtl
	cp $(V2_RTL) $(V2_BUILD)-lanes/$*/rtl/
	sed -i 's/^\(\s*parameter int CANDIDATES = \)[0-9]\+/\1$*/' $(V2_BUILD)-lanes/$*/rtl/dba_top.sv
	grep -q "parameter int CANDIDATES = $*$$" $(V2_BUILD)-lanes/$*/rtl/dba_top.sv
	FLOW_TECH_LEF=$(V2_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V2_BUILD)-lanes/$*/synth,sdc/dba_func.sdc,$(addprefix \
		$(V2_BUILD)-lanes/$*/rtl/,$(notdir $(V2_RTL)))) > $(V2_BUILD)-lanes/$*/synth.log 2>&1 \
		|| { tail -20 $(V2_BUILD)-lanes/$*/synth.log; exit 1; }
v2-lanes: $(foreach lanes,$(V2_LANES),$(V2_BUILD)-lanes/$(lanes)/synth/dba_top.v)
	for lanes in $(V2_LANES); do \
		echo "v2-lanes: CANDIDATES = $$lanes"; \
		$(call synthesis_summary,$(V2_BUILD)-lanes/$$lanes/synth.log); \
	done

# Floorplan, macros and pins
$(V2_BUILD)/floorplan.sum: FORCE $(V2_NETLIST)
	$(call checksum,floorplan,$(V2_NETLIST) $(V2_COMMON) flow/v2/floorplan.py flow/floorplan.py flow/pins.py flow/flow_settings.py \
		flow/v2/floorplan.tcl $(V2_LEFS))
$(V2_BUILD)/1_floorplan.odb: $(V2_BUILD)/floorplan.sum
	mkdir -p $(V2_BUILD)/floorplan
	python3 flow/v2/floorplan.py --settings $(V2_SETTINGS) --netlist $(V2_NETLIST) --lef $(wordlist 2,5,$(V2_LEFS)) --out $(V2_BUILD)/floorplan
	python3 flow/pins.py --settings $(V2_SETTINGS) --plan $(V2_BUILD)/floorplan/plan.json --netlist $(V2_NETLIST) --out $(V2_BUILD)/floorplan
	FLOW_NETLIST=$(V2_NETLIST) $(call v2_stage,flow/v2/floorplan.tcl) > $(V2_BUILD)/1_floorplan.log 2>&1 \
		|| { tail -20 $(V2_BUILD)/1_floorplan.log; exit 1; }

# Taps and power grid
$(V2_BUILD)/grid.sum: FORCE $(V2_BUILD)/1_floorplan.odb
	$(call checksum,grid,$(V2_BUILD)/1_floorplan.def $(V2_SETTINGS) flow/v2/grid.tcl)
$(V2_BUILD)/2_grid.odb: $(V2_BUILD)/grid.sum
	$(call v2_stage,flow/v2/grid.tcl) > $(V2_BUILD)/2_grid.log 2>&1 || { tail -20 $(V2_BUILD)/2_grid.log; exit 1; }
	@grep -h "WARNING" $(V2_BUILD)/2_grid.log || true

# Scan flop swap
$(V2_BUILD)/scan.sum: FORCE $(V2_BUILD)/2_grid.odb
	$(call checksum,scan,$(V2_BUILD)/2_grid.def flow/scan_swap.tcl)
$(V2_BUILD)/3_scan.odb: $(V2_BUILD)/scan.sum
	$(call v2_stage,flow/scan_swap.tcl) > $(V2_BUILD)/3_scan.log 2>&1 || { tail -20 $(V2_BUILD)/3_scan.log; exit 1; }
	@grep -h "scan_swap:" $(V2_BUILD)/3_scan.log

# Global placement and scan stitching
$(V2_BUILD)/gplace.sum: FORCE $(V2_BUILD)/3_scan.odb
	$(call checksum,gplace,$(V2_BUILD)/3_scan.def $(V2_COMMON) flow/v2/global_place.tcl flow/scan_stitch.tcl flow/output_registers.tcl)
$(V2_BUILD)/4_gplace.odb: $(V2_BUILD)/gplace.sum
	$(call v2_stage,flow/v2/global_place.tcl) > $(V2_BUILD)/4_gplace.log 2>&1 || { tail -20 $(V2_BUILD)/4_gplace.log; exit 1; }
	@grep -h "GPL-1019\|GPL-0106\|scan_stitch:.*other clock" $(V2_BUILD)/4_gplace.log

# Spare cells
$(V2_BUILD)/spare.sum: FORCE $(V2_BUILD)/4_gplace.odb
	$(call checksum,spare,$(V2_BUILD)/4_gplace.def $(V2_SETTINGS) flow/v2/spares.tcl)
$(V2_BUILD)/5_spare.odb: $(V2_BUILD)/spare.sum
	$(call v2_stage,flow/v2/spares.tcl) > $(V2_BUILD)/5_spare.log 2>&1 || { tail -20 $(V2_BUILD)/5_spare.log; exit 1; }
	@grep -h "^spares:" $(V2_BUILD)/5_spare.log

# Repair and detailed placement
$(V2_BUILD)/place.sum: FORCE $(V2_BUILD)/5_spare.odb
	$(call checksum,place,$(V2_BUILD)/5_spare.def $(V2_COMMON) flow/v2/place.tcl flow/unit_timing.tcl)
$(V2_BUILD)/6_place.odb: $(V2_BUILD)/place.sum
	$(call v2_stage,flow/v2/place.tcl) > $(V2_BUILD)/6_place.log 2>&1 || { tail -20 $(V2_BUILD)/6_place.log; exit 1; }
	@grep -h "^worst slack\|^tns\|utilization" $(V2_BUILD)/6_place.log

# Clock trees, through the macros' clock gates, and timing repair at both corners
$(V2_BUILD)/cts.sum: FORCE $(V2_BUILD)/6_place.odb
	$(call checksum,cts,$(V2_BUILD)/6_place.def $(V2_COMMON) flow/corners.tcl flow/v2/cts.tcl flow/v2/closure.tcl flow/scan_enable_tree.tcl)
$(V2_BUILD)/7_cts.odb: $(V2_BUILD)/cts.sum
	$(call v2_stage,flow/v2/cts.tcl) > $(V2_BUILD)/7_cts.log 2>&1 || { tail -20 $(V2_BUILD)/7_cts.log; exit 1; }
	@grep -h "^worst slack\|^tns\|^cts:.*\(tree\|gate\)\|^closure:\|Design area" $(V2_BUILD)/7_cts.log

# Global routing
$(V2_BUILD)/groute.sum: FORCE $(V2_BUILD)/7_cts.odb
	$(call checksum,groute,$(V2_BUILD)/7_cts.def $(V2_COMMON) flow/corners.tcl flow/v2/global_route.tcl flow/v2/closure.tcl)
$(V2_BUILD)/8_groute.odb: $(V2_BUILD)/groute.sum
	$(call v2_stage,flow/v2/global_route.tcl) > $(V2_BUILD)/8_groute.log 2>&1 || { tail -20 $(V2_BUILD)/8_groute.log; exit 1; }
	@grep -h "^worst slack\|^tns\|overflow\|^closure:" $(V2_BUILD)/8_groute.log

# Detailed routing and fill, only after a global route with no overflow and setup within the floor
$(V2_BUILD)/route.sum: FORCE $(V2_BUILD)/8_groute.odb
	$(call checksum,route,$(V2_BUILD)/8_groute.def $(V2_BUILD)/8_groute.guide $(V2_COMMON) flow/corners.tcl flow/v2/route.tcl \
		flow/v2/closure.tcl flow/route_gate.py)
$(V2_BUILD)/9_route.odb: $(V2_BUILD)/route.sum
	python3 flow/route_gate.py --settings $(V2_SETTINGS) --log $(V2_BUILD)/8_groute.log
	$(call v2_stage,flow/v2/route.tcl) > $(V2_BUILD)/9_route.log 2>&1 || { tail -20 $(V2_BUILD)/9_route.log; exit 1; }
	@grep -h "^worst slack\|^tns\|check_drc\|filler instances\|^closure:\|Design area" $(V2_BUILD)/9_route.log

# Post-route ECO on the extracted wires, and the timing of its database in both modes
$(V2_BUILD)/eco.sum: FORCE $(V2_BUILD)/9_route.odb
	$(call checksum,eco $(hold_repair_options),$(V2_BUILD)/9_route.def $(V2_COMMON) sdc/dba_shift.sdc flow/corners.tcl flow/v2/eco.tcl \
		flow/v2/closure.tcl flow/final_timing.tcl)
$(V2_ROUTED).odb: $(V2_BUILD)/eco.sum
	FLOW_HOLD_REPAIR_OPTIONS='$(hold_repair_options)' $(call v2_stage,flow/v2/eco.tcl) > $(V2_ROUTED).log 2>&1 \
		|| { tail -20 $(V2_ROUTED).log; exit 1; }
	@grep -h "^eco:\|^closure:\|RSZ-00\(46\|32\)\|check_drc" $(V2_ROUTED).log
	for mode in func shift; do \
		FLOW_FINAL=$(V2_ROUTED) FLOW_MODE=$$mode $(call v2_stage,flow/final_timing.tcl) > $(V2_ROUTED)_$$mode.log 2>&1 \
			|| { tail -20 $(V2_ROUTED)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(V2_ROUTED)_$$mode.log; \
	done

# The mend on the spare cells of the routed database, the changed nets routed again, and the timing of the result in
# both modes
$(V2_BUILD)/mend.sum: FORCE $(V2_ROUTED).odb
	$(call checksum,mend,$(V2_ROUTED).def $(V2_MEND_MAPPING) flow/v201/spare_eco.tcl flow/final_timing.tcl $(V2_COMMON) \
		flow/corners.tcl)
$(V2_FINAL).odb: $(V2_BUILD)/mend.sum
	ECO_START=$(V2_ROUTED) ECO_MAPPING=$(V2_MEND_MAPPING) ECO_OUT=$(V2_FINAL) ECO_NET_PREFIX=mend_ $(call v2_stage,flow/v201/spare_eco.tcl) \
		> $(V2_FINAL).log 2>&1 || { tail -20 $(V2_FINAL).log; exit 1; }
	@grep -h "^spare_eco: \(cells\|changed\|setup\|[0-9]\+ \)\|check_drc" $(V2_FINAL).log
	for mode in func shift; do \
		FLOW_FINAL=$(V2_FINAL) FLOW_MODE=$$mode $(call v2_stage,flow/final_timing.tcl) > $(V2_FINAL)_$$mode.log 2>&1 \
			|| { tail -20 $(V2_FINAL)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(V2_FINAL)_$$mode.log; \
	done

v2-floorplan: $(V2_BUILD)/3_scan.odb
v2-place: $(V2_BUILD)/6_place.odb
v2-cts: $(V2_BUILD)/7_cts.odb
v2-groute: $(V2_BUILD)/8_groute.odb
v2-route: $(V2_BUILD)/9_route.odb
v2-eco: $(V2_ROUTED).odb
v2-mend: $(V2_FINAL).odb

# GDS and hand-off views, by the release 1.x rules on the release 2.0 database
v2-gds: $(V2_FINAL).odb
	$(V2_MAKE) gds
v2-views: $(V2_FINAL).odb
	$(V2_MAKE) views

# Copy the views of release 2.0 into views/2.0
v2-views-commit: v2-views
	mkdir -p views/2.0
	for file in $(VIEW_FILES); do cp $(V2_BUILD)/views/$$file views/2.0/$$file; done

# SLVT share and utilization of the final layout, against the release 2.0 limit
.PHONY: v2-vt-share v2-check-faults
v2-vt-share: $(V2_FINAL).odb
	python3 checks/vt_share.py --settings $(V2_SETTINGS) --def $(V2_FINAL).def --lef $(V2_CHECK_LEFS)

# The release 2.0 checks, each seen to fail on a copy with a planted fault
V2_FAULTS := $(V2_BUILD)/faults
v2-check-faults: v2-views
	mkdir -p $(V2_FAULTS)
	$(PYTHON_EXE) checks/gds_layers.py --gds $(V2_BUILD)/dba_top.gds --tech $(KLAYOUT_TECH) --plant M8 --copy $(V2_FAULTS)/dba_top_m8.gds \
		> $(V2_FAULTS)/gds_layers.log 2>&1; test $$? -eq 1
	grep -q "^gds_layers: FAIL 1 shapes above M7" $(V2_FAULTS)/gds_layers.log
	$(PYTHON_EXE) checks/lef_layers.py --lef $(V2_BUILD)/views/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(V2_PLATFORM)/asap7_tech_m7.lef \
		--plant M8 --copy $(V2_FAULTS)/dba_top_m8.lef > $(V2_FAULTS)/lef_layers.log 2>&1; test $$? -eq 1
	grep -q "^lef_layers: FAIL 1 layer statements above M7" $(V2_FAULTS)/lef_layers.log
	python3 checks/vt_share.py --settings $(V2_SETTINGS) --def $(V2_FINAL).def --lef $(V2_CHECK_LEFS) \
		--plant-slvt 0.4 --copy $(V2_FAULTS)/slvt.def > $(V2_FAULTS)/vt_share.log 2>&1; test $$? -eq 1
	grep -q "^vt_share: FAIL SLVT share" $(V2_FAULTS)/vt_share.log
	sed 's/^set die_height .*/set die_height 215.28/' $(V2_SETTINGS) > $(V2_FAULTS)/settings_short_die.tcl
	python3 flow/v2/floorplan.py --settings $(V2_FAULTS)/settings_short_die.tcl --netlist $(V2_NETLIST) --lef $(wordlist 2,5,$(V2_LEFS)) \
		--out $(V2_FAULTS)/floorplan > $(V2_FAULTS)/floorplan.log 2>&1; test $$? -eq 1
	grep -q "^floorplan: FAIL the outline" $(V2_FAULTS)/floorplan.log
	sed 's/^set die_width .*/set die_width 159.3/; s/^set die_height .*/set die_height 254.88/' $(V2_SETTINGS) > $(V2_FAULTS)/settings_large_die.tcl
	python3 flow/v2/floorplan.py --settings $(V2_FAULTS)/settings_large_die.tcl --netlist $(V2_NETLIST) --lef $(wordlist 2,5,$(V2_LEFS)) \
		--out $(V2_FAULTS)/floorplan > $(V2_FAULTS)/floorplan_large.log 2>&1; test $$? -eq 1
	grep -q "^floorplan: FAIL utilization" $(V2_FAULTS)/floorplan_large.log
	sed 's|^\(Total .*%\) *0 / *0 / *0$$|\1  3 /  0 /  3|' $(V2_BUILD)/8_groute.log > $(V2_FAULTS)/8_groute_overflow.log
	python3 flow/route_gate.py --settings $(V2_SETTINGS) --log $(V2_FAULTS)/8_groute_overflow.log > $(V2_FAULTS)/route_gate.log 2>&1; test $$? -eq 1
	grep -q "^route_gate: FAIL the global route overflows" $(V2_FAULTS)/route_gate.log
	CHECK_PLANT_DELAYS=4 CHECK_DEF=$(V2_FINAL).def CHECK_SPEF=$(V2_FINAL).spef CHECK_CORNER=SS \
		$(call v2_stage,checks/port_clock.tcl) > $(V2_FAULTS)/port_clock.log 2>&1; test $$? -eq 1
	grep -q "^port_clock: core_clk .* 1 outside: FAIL" $(V2_FAULTS)/port_clock.log
	@echo "v2-check-faults: PASS, each check failed on its planted fault"

# The gate-level checks on copies of the final netlist, each with one fault that its check must report
.PHONY: v2-gate-checks-bad
v2-gate-checks-bad: CHECKS_BUILD := $(V2_BUILD)/checks
v2-gate-checks-bad: $(V2_FINAL).odb
	python3 checks/v2/gate_mutants.py $(V2_FINAL).v --chains $(V2_BUILD)/scan_chains.txt --out $(CHECKS_BUILD)/bad
	$(call expect_failure,scan_shift,cut_chain,^scan_shift: +3 .*FAIL,--chains $(V2_BUILD)/scan_chains.txt)
	$(call expect_failure,scan_shift,swapped_inputs,^scan_shift: +4 .*carries scan_in\[9\],--chains $(V2_BUILD)/scan_chains.txt)
	$(call expect_failure,reset_unknowns,no_reset,^reset_unknowns: map0_last .*FAIL,)
	@echo "v2-gate-checks-bad: PASS, each faulty copy failed its check"

# The project's own checks of the release 2.0 layout: every part runs, and the target fails if any of them does
v2-checks: $(V2_FINAL).odb
	status=0; \
	$(V2_MAKE) views || status=1; \
	$(MAKE) --no-print-directory v2-vt-share || status=1; \
	$(V2_MAKE) port-clock || status=1; \
	$(V2_MAKE) gate-checks GATE_NETLIST=$(V2_FINAL).v || status=1; \
	$(MAKE) --no-print-directory v2-gate-checks-bad || status=1; \
	$(V2_MAKE) handoff-sdc-bad || status=1; \
	$(V2_MAKE) handoff-compare || status=1; \
	$(MAKE) --no-print-directory v2-check-faults || status=1; \
	exit $$status

# Hold buffers on the 100 worst core_clk setup paths at SS of a sign-off run, and none on the worst
V2_SIGNOFF_OUT ?= build/signoff/dba2
.PHONY: v2-hold-report v2-hold-report-bad
v2-hold-report:
	SIGNOFF_OUT=$(V2_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V2_PLATFORM) $(call time_as_signoff,checks/v2/setup_hold_buffers.tcl) \
		> $(V2_BUILD)/setup_hold_buffers.log 2>&1; status=$$?; grep -h "^setup_hold_buffers:" $(V2_BUILD)/setup_hold_buffers.log; exit $$status

# The same on the run with a buffer named as a hold buffer planted on the worst path, which must fail
v2-hold-report-bad:
	CHECK_PLANT=1 SIGNOFF_OUT=$(V2_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V2_PLATFORM) \
		$(call time_as_signoff,checks/v2/setup_hold_buffers.tcl) > $(V2_BUILD)/setup_hold_buffers_bad.log 2>&1; test $$? -eq 1
	grep -h "planted\|FAIL" $(V2_BUILD)/setup_hold_buffers_bad.log
	grep -q "^setup_hold_buffers: worst path .* carries 1 hold buffers .*: FAIL$$" $(V2_BUILD)/setup_hold_buffers_bad.log

# CI: release 2.0's flow through placement with its spare cells, its checks, and equivalence with its RTL
.PHONY: v2-ci-flow v2-unit
v2-ci-flow: $(V2_BUILD)/6_place.odb
	for mode in func shift grid; do \
		CHECK_MODE=$$mode CHECK_DATABASE=$(V2_BUILD)/6_place.odb $(call v2_stage,checks/flow_check.tcl) > $(V2_BUILD)/flow_check_$$mode.log 2>&1; \
		status=$$?; grep -h "flow_check:" $(V2_BUILD)/flow_check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	python3 checks/v2/floorplan_check.py --settings $(V2_SETTINGS) --floorplan $(V2_BUILD)/3_scan.def --placed $(V2_BUILD)/6_place.def \
		--tech-lef $(V2_PLATFORM)/asap7_tech_m7.lef --lef $(wordlist 2,5,$(V2_LEFS))
	mkdir -p $(V2_BUILD)/faults
	sed 's/^set die_width .*/set die_width 179.55/' $(V2_SETTINGS) > $(V2_BUILD)/faults/settings_other_die.tcl
	python3 checks/v2/floorplan_check.py --settings $(V2_BUILD)/faults/settings_other_die.tcl --floorplan $(V2_BUILD)/3_scan.def \
		--placed $(V2_BUILD)/6_place.def --tech-lef $(V2_PLATFORM)/asap7_tech_m7.lef --lef $(wordlist 2,5,$(V2_LEFS)) \
		> $(V2_BUILD)/faults/floorplan_check.log 2>&1; test $$? -eq 1
	grep -h "FAIL settings" $(V2_BUILD)/faults/floorplan_check.log
	$(call prove_equal,$(V2_BUILD)/equivalence,$(V2_BUILD)/6_place.v,$(V2_BUILD)/synth/stages,$(V2_BASE_RTL))

# The descriptor store's unit testbench, and its deliberate faults, each of which must fail a run
v2-unit:
	tests/v2/unit/run.sh
	tests/v2/unit/faults.sh

# The close hold's length in releases 1.1 and 2.0 against the interface's bounds, and the bound check on a low bound
.PHONY: v2-hold
v2-hold:
	tests/v2/hold/run.sh
	tests/v2/hold/run.sh --bad

# Release 2.0 to GDS and views, its own checks, the synthesis of its mended RTL that its sign-off judges, and its
# sign-off run
signoff-v2:
	status=0; \
	$(MAKE) --no-print-directory v2-bench || status=1; \
	$(MAKE) --no-print-directory v2-unit || status=1; \
	$(MAKE) --no-print-directory v2-checks || status=1; \
	$(MAKE) --no-print-directory v2-synth || status=1; \
	signoff run signoff/dba2.toml -j $(V2_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(V2_BUILD)/signoff.log 2>&1 || status=1; \
	tail -45 $(V2_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory v2-hold-report || status=1; \
	$(MAKE) --no-print-directory v2-hold-report-bad || status=1; \
	exit $$status

# Pictures of the routed release 2.0 block, and the small one for the README, committed with this rule as their generator
.PHONY: v2-doc-picture
$(V2_BUILD)/routed.png: $(V2_FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(V2_FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 FLOW_BUILD=$(V2_BUILD) FLOW_PLATFORM=$(V2_PLATFORM) \
		$(call draw,flow/picture.tcl) > $(V2_BUILD)/picture_routed.log 2>&1 || { tail -20 $(V2_BUILD)/picture_routed.log; exit 1; }
v2-doc-picture: $(V2_BUILD)/routed.png
	convert $(V2_BUILD)/routed.png -resize 480x -colors 64 -strip PNG8:doc/images/routed_2.0.png

# Every release from a clean checkout: releases 1.0 and 1.1 side by side, then release 2.0 followed by release 2.0.1
# beside release 2.1 followed by release 2.2, never three sign-off runs at once, since two release 1.x runs side by
# side took up to 43.9 of the machine's 47 GB
.PHONY: signoff signoff-v21-v22
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-1x || status=1; \
	$(MAKE) --no-print-directory -j 2 -O signoff-v2-v201 signoff-v21-v22 V21_WITH_UNIT=0 || status=1; \
	exit $$status

signoff-v21-v22:
	status=0; \
	$(MAKE) --no-print-directory signoff-v21 || status=1; \
	$(MAKE) --no-print-directory signoff-v22 || status=1; \
	exit $$status

endif
