# Release 2.2 flow: release 2.1's RTL with more clock gating, at 800 MHz in release 2.0's footprint

# Like flow/v2.mk, this file is skipped in the sub-makes that run release 1.x rules on another build.
ifndef V2_REUSE

V22_BUILD ?= build/v22
V22_SOURCE := $(V22_BUILD)/source
V22_PLATFORM := $(V22_BUILD)/platform
V22_FILE_LIST := rtl/v22/files.f
V22_RTL := $(addprefix $(V22_SOURCE)/,$(shell cat $(V22_FILE_LIST) 2>/dev/null))
V22_NETLIST := $(V22_BUILD)/synth/dba_top.v
V22_FINAL := $(V22_BUILD)/10_eco
V22_SDC := sdc/dba_func.sdc
V22_SETTINGS := flow/v22/settings.tcl
V22_COMMON := $(V22_SETTINGS) $(V2_SETTINGS) flow/settings.tcl flow/v22/libraries.tcl $(V22_SDC) sdc/dba_ports.sdc tools/tools.mk
V22_LEFS := $(V22_PLATFORM)/asap7_tech_m7.lef $(wordlist 2,5,$(LAYOUT_LEFS))
V22_SIGNOFF_JOBS ?= 4

# A stage script of release 2.2: $(call v22_stage,SCRIPT)
v22_stage = FLOW_BUILD=$(V22_BUILD) FLOW_PLATFORM=$(V22_PLATFORM) $(call lay_out,$(1))

.PHONY: v22-source v22-bench v22-bench-four-state v22-bench-logs-bad v22-synth v22-floorplan v22-place v22-cts v22-groute v22-route v22-eco

# Copy the sources and apply the bench patch as release 2.0 does
$(V22_BUILD)/source.sum: FORCE
	$(call checksum,source,eco/bench.patch flow/v2/source.py $(V2_COPIED))
$(V22_BUILD)/design.json: $(V22_BUILD)/source.sum
	rm -rf $(V22_SOURCE)
	mkdir -p $(V22_SOURCE)
	cp -r rtl tb model tests sim design.json $(V22_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(V22_SOURCE) < eco/bench.patch
	python3 flow/v2/source.py --source $(V22_SOURCE) --files $(V22_FILE_LIST) --config flow/v22.mk --out $@
v22-source: $(V22_BUILD)/design.json

# Release 2.0's model, cases and testbench runs on the copy, at 1.25 ns
v22-bench: $(V22_BUILD)/design.json
	cd $(V22_SOURCE) && python3 -m pytest -q model/test_model.py
	rm -rf $(V22_BUILD)/cases
	cp -r $(V22_SOURCE)/tests/cases $(V22_BUILD)/cases
	cd $(V22_SOURCE) && python3 model/gen_cases.py
	diff -r $(V22_BUILD)/cases $(V22_SOURCE)/tests/cases
	$(V22_SOURCE)/tb/run.sh
	python3 checks/v22/bench_logs.py --logs $(V22_SOURCE)/build/tb/logs --runs 12

# The four-state simulator carries on after an RTL assertion fails, so every run's log is read for error lines too
v22-bench-four-state: $(V22_BUILD)/design.json
	mkdir -p $(V22_SOURCE)/tools
	cp tools/simulate.sh $(V22_SOURCE)/tools/simulate.sh
	FOUR_STATE=1 $(V22_SOURCE)/tb/run.sh
	python3 checks/v22/bench_logs.py --logs $(V22_SOURCE)/build/tb/logs --runs 12

# The log check on a copy of the logs with one error line added, which must fail
v22-bench-logs-bad:
	python3 checks/v22/bench_logs.py --logs $(V22_SOURCE)/build/tb/logs --runs 12 --plant $(V22_BUILD)/faults/bench_logs \
		> $(V22_BUILD)/bench_logs_bad.log 2>&1; test $$? -eq 1
	python3 checks/v22/bench_logs.py --logs $(V22_BUILD)/faults/bench_logs --runs 12 > $(V22_BUILD)/bench_logs_bad.log 2>&1; test $$? -eq 1
	grep -q "^bench_logs: FAIL, 1 of 12 runs" $(V22_BUILD)/bench_logs_bad.log
	@echo "v22-bench-logs-bad: PASS, the copy with an error line failed"

# The ports of release 2.2's RTL against release 2.1's, transfer by transfer, on every run of the locked testbench
# and the bridge testbench, and the same on a copy in which one gated register misses one load, which must differ
.PHONY: v22-trace v22-trace-short
v22-trace:
	tests/v22/trace/run.py
	tests/v22/trace/run.py --planted

v22-trace-short:
	SHORT=1 tests/v22/trace/run.py
	SHORT=1 tests/v22/trace/run.py --planted

# Release 2.1's bridge testbench on release 2.2's RTL, whose bridge is release 2.1's
.PHONY: v22-bridge
v22-bridge:
	BRIDGE=v22 tests/v21/bridge/run.sh
	BRIDGE=v22 FOUR_STATE=1 tests/v21/bridge/run.sh

# Technology with the stack cut to M7
$(V22_BUILD)/platform.sum: FORCE
	$(call checksum,platform,flow/tech/reduce_stack.py)
$(V22_PLATFORM)/asap7_tech_m7.lef: $(V22_BUILD)/platform.sum
	python3 flow/tech/reduce_stack.py --out $(V22_PLATFORM)

# Synthesize release 2.2's RTL with release 2.0's script, libraries and constraints
$(V22_BUILD)/synth.sum: FORCE $(V22_BUILD)/design.json $(V22_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(V22_RTL),$(V22_RTL) tools/synth.tcl $(V22_SDC) sdc/dba_ports.sdc)
$(V22_NETLIST): $(V22_BUILD)/synth.sum
	@test -n "$(V22_RTL)" || { echo "v22: $(V22_FILE_LIST) lists no RTL"; exit 1; }
	rm -rf $(V22_BUILD)/synth
	FLOW_TECH_LEF=$(V22_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V22_BUILD)/synth,$(V22_SDC),$(V22_RTL)) \
		> $(V22_BUILD)/synth.log 2>&1 || { tail -20 $(V22_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(V22_BUILD)/synth.log)
v22-synth: $(V22_NETLIST)

# Release 2.0's floorplan, macro places and pins, by its own scripts and settings
$(V22_BUILD)/floorplan.sum: FORCE $(V22_NETLIST)
	$(call checksum,floorplan,$(V22_NETLIST) $(V2_COMMON) flow/v2/floorplan.py flow/floorplan.py flow/pins.py flow/flow_settings.py \
		flow/v2/floorplan.tcl $(V22_LEFS))
$(V22_BUILD)/1_floorplan.odb: $(V22_BUILD)/floorplan.sum
	mkdir -p $(V22_BUILD)/floorplan
	python3 flow/v2/floorplan.py --settings $(V2_SETTINGS) --netlist $(V22_NETLIST) --lef $(wordlist 2,5,$(V22_LEFS)) --out $(V22_BUILD)/floorplan
	python3 flow/pins.py --settings $(V2_SETTINGS) --plan $(V22_BUILD)/floorplan/plan.json --netlist $(V22_NETLIST) --out $(V22_BUILD)/floorplan
	FLOW_NETLIST=$(V22_NETLIST) $(call v22_stage,flow/v2/floorplan.tcl) > $(V22_BUILD)/1_floorplan.log 2>&1 \
		|| { tail -20 $(V22_BUILD)/1_floorplan.log; exit 1; }

# Release 2.0's taps and power grid
$(V22_BUILD)/grid.sum: FORCE $(V22_BUILD)/1_floorplan.odb
	$(call checksum,grid,$(V22_BUILD)/1_floorplan.def $(V2_SETTINGS) flow/v2/grid.tcl)
$(V22_BUILD)/2_grid.odb: $(V22_BUILD)/grid.sum
	$(call v22_stage,flow/v2/grid.tcl) > $(V22_BUILD)/2_grid.log 2>&1 || { tail -20 $(V22_BUILD)/2_grid.log; exit 1; }
	@grep -h "WARNING" $(V22_BUILD)/2_grid.log || true

# Scan flop swap
$(V22_BUILD)/scan.sum: FORCE $(V22_BUILD)/2_grid.odb
	$(call checksum,scan,$(V22_BUILD)/2_grid.def flow/scan_swap.tcl)
$(V22_BUILD)/3_scan.odb: $(V22_BUILD)/scan.sum
	$(call v22_stage,flow/scan_swap.tcl) > $(V22_BUILD)/3_scan.log 2>&1 || { tail -20 $(V22_BUILD)/3_scan.log; exit 1; }
	@grep -h "scan_swap:" $(V22_BUILD)/3_scan.log

# Global placement, without the scan chains
$(V22_BUILD)/gplace.sum: FORCE $(V22_BUILD)/3_scan.odb
	$(call checksum,gplace,$(V22_BUILD)/3_scan.def $(V22_COMMON) flow/v22/global_place.tcl flow/output_registers.tcl)
$(V22_BUILD)/4_gplace.odb: $(V22_BUILD)/gplace.sum
	$(call v22_stage,flow/v22/global_place.tcl) > $(V22_BUILD)/4_gplace.log 2>&1 || { tail -20 $(V22_BUILD)/4_gplace.log; exit 1; }
	@grep -h "GPL-1019\|GPL-0106" $(V22_BUILD)/4_gplace.log

# Release 2.0's spare cells: count, mix and spread
$(V22_BUILD)/spare.sum: FORCE $(V22_BUILD)/4_gplace.odb
	$(call checksum,spare,$(V22_BUILD)/4_gplace.def $(V2_SETTINGS) flow/v2/spares.tcl)
$(V22_BUILD)/5_spare.odb: $(V22_BUILD)/spare.sum
	$(call v22_stage,flow/v2/spares.tcl) > $(V22_BUILD)/5_spare.log 2>&1 || { tail -20 $(V22_BUILD)/5_spare.log; exit 1; }
	@grep -h "^spares:" $(V22_BUILD)/5_spare.log

# Repair, detailed placement and scan stitching by the final places
$(V22_BUILD)/place.sum: FORCE $(V22_BUILD)/5_spare.odb
	$(call checksum,place,$(V22_BUILD)/5_spare.def $(V22_COMMON) flow/v22/place.tcl flow/v22/vt.tcl flow/unit_timing.tcl flow/v21/scan_stitch.tcl)
$(V22_BUILD)/6_place.odb: $(V22_BUILD)/place.sum
	$(call v22_stage,flow/v22/place.tcl) > $(V22_BUILD)/6_place.log 2>&1 || { tail -20 $(V22_BUILD)/6_place.log; exit 1; }
	@grep -h "^worst slack\|^tns\|utilization\|^vt:\|scan_stitch:.*other clock" $(V22_BUILD)/6_place.log

# Clock trees, through the macros' clock gates, and timing repair at both corners
$(V22_BUILD)/cts.sum: FORCE $(V22_BUILD)/6_place.odb
	$(call checksum,cts,$(V22_BUILD)/6_place.def $(V22_COMMON) flow/v22/corners.tcl flow/v22/cts.tcl flow/v22/port_arrival.tcl flow/v2/closure.tcl flow/v22/vt.tcl \
		flow/scan_enable_tree.tcl)
$(V22_BUILD)/7_cts.odb: $(V22_BUILD)/cts.sum
	$(call v22_stage,flow/v22/cts.tcl) > $(V22_BUILD)/7_cts.log 2>&1 || { tail -20 $(V22_BUILD)/7_cts.log; exit 1; }
	@grep -h "^worst slack\|^tns\|^cts:.*\(tree\|gate\)\|^closure:\|Design area\|^vt:\|^port_arrival:" $(V22_BUILD)/7_cts.log

# Global routing
$(V22_BUILD)/groute.sum: FORCE $(V22_BUILD)/7_cts.odb
	$(call checksum,groute,$(V22_BUILD)/7_cts.def $(V22_COMMON) flow/v22/corners.tcl flow/v22/global_route.tcl flow/v2/closure.tcl flow/v22/vt.tcl)
$(V22_BUILD)/8_groute.odb: $(V22_BUILD)/groute.sum
	$(call v22_stage,flow/v22/global_route.tcl) > $(V22_BUILD)/8_groute.log 2>&1 || { tail -20 $(V22_BUILD)/8_groute.log; exit 1; }
	@grep -h "^worst slack\|^tns\|overflow\|^closure:\|^vt:" $(V22_BUILD)/8_groute.log

# Detailed routing and fill, only after a global route with no overflow and setup within the floor
$(V22_BUILD)/route.sum: FORCE $(V22_BUILD)/8_groute.odb
	$(call checksum,route,$(V22_BUILD)/8_groute.def $(V22_BUILD)/8_groute.guide $(V22_COMMON) flow/v22/corners.tcl flow/v22/route.tcl \
		flow/v2/closure.tcl flow/v22/vt.tcl flow/v22/classes.tcl flow/route_gate.py)
$(V22_BUILD)/9_route.odb: $(V22_BUILD)/route.sum
	python3 flow/route_gate.py --settings $(V22_SETTINGS) --log $(V22_BUILD)/8_groute.log
	$(call v22_stage,flow/v22/route.tcl) > $(V22_BUILD)/9_route.log 2>&1 || { tail -20 $(V22_BUILD)/9_route.log; exit 1; }
	@grep -h "^worst slack\|^tns\|check_drc\|filler instances\|^closure:\|Design area\|^vt:\|^classes:" $(V22_BUILD)/9_route.log

# Post-route ECO on the extracted wires, with release 2.2's margins, and the timing of its database in both modes
$(V22_BUILD)/eco.sum: FORCE $(V22_BUILD)/9_route.odb
	$(call checksum,eco $(hold_repair_options),$(V22_BUILD)/9_route.def $(V22_COMMON) sdc/dba_shift.sdc flow/v22/corners.tcl \
		flow/v22/eco.tcl flow/v2/closure.tcl flow/v22/vt.tcl flow/v22/classes.tcl flow/v22/final_timing.tcl)
$(V22_FINAL).odb: $(V22_BUILD)/eco.sum
	FLOW_HOLD_REPAIR_OPTIONS='$(hold_repair_options)' $(call v22_stage,flow/v22/eco.tcl) > $(V22_FINAL).log 2>&1 \
		|| { tail -20 $(V22_FINAL).log; exit 1; }
	@grep -h "^eco:\|^closure:\|RSZ-00\(46\|32\)\|check_drc\|^vt:\|^classes:" $(V22_FINAL).log
	for mode in func shift; do \
		FLOW_FINAL=$(V22_FINAL) FLOW_MODE=$$mode $(call v22_stage,flow/v22/final_timing.tcl) > $(V22_FINAL)_$$mode.log 2>&1 \
			|| { tail -20 $(V22_FINAL)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(V22_FINAL)_$$mode.log; \
	done

v22-floorplan: $(V22_BUILD)/3_scan.odb
v22-place: $(V22_BUILD)/6_place.odb
v22-cts: $(V22_BUILD)/7_cts.odb
v22-groute: $(V22_BUILD)/8_groute.odb
v22-route: $(V22_BUILD)/9_route.odb
v22-eco: $(V22_FINAL).odb

# GDS and the release 1.x rules on the release 2.2 build
V22_VIEWS := $(V22_BUILD)/views
V22_HANDOFF := $(V22_VIEWS)/handoff
V22_CHECK_LEFS := $(V22_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
V22_MAKE := $(MAKE) --no-print-directory V2_REUSE=1 FLOW_BUILD=$(V22_BUILD) FLOW_FINAL=$(V22_FINAL) FLOW_PLATFORM=$(V22_PLATFORM) \
	SCAN_CHAINS=$(V22_BUILD)/scan_chains.txt CHECKS_BUILD=$(V22_BUILD)/checks
# The mode's constraints: $(call v22_sdc,MODE)
v22_sdc = $(if $(filter func,$(1)),$(V22_SDC),sdc/dba_shift.sdc)

.PHONY: v22-gds v22-views v22-views-commit v22-handoff-sdc v22-handoff-sdc-bad v22-handoff-compare v22-vt-share v22-port-clock \
	v22-footprint v22-check-faults v22-gate-checks-bad v22-checks v22-hold-reserve v22-classes v22-classes-v2

v22-gds: $(V22_FINAL).odb
	$(V22_MAKE) gds

# Abstract, netlist, parasitics, a timing model for each corner in a session of its own, and the top's constraints
$(V22_BUILD)/views.sum: FORCE $(V22_FINAL).odb
	$(call checksum,views,$(V22_FINAL).def $(V22_COMMON) sdc/dba_shift.sdc flow/v22/corners.tcl flow/v22/abstract.tcl \
		flow/v22/timing_model.tcl flow/handoff_sdc.py flow/v22.mk)
$(V22_VIEWS)/dba_top.lef: $(V22_BUILD)/views.sum
	rm -rf $(V22_VIEWS)
	mkdir -p $(V22_VIEWS)/sdc
	sed '/^set_driving_cell /d' sdc/dba_ports.sdc > $(V22_VIEWS)/sdc/dba_ports.sdc
	cp $(V22_SDC) $(V22_VIEWS)/sdc/dba_func.sdc
	! grep -h "set_driving_cell" $(V22_VIEWS)/sdc/*.sdc
	FLOW_VIEWS=$(V22_VIEWS) FLOW_FINAL=$(V22_FINAL) $(call v22_stage,flow/v22/abstract.tcl) > $(V22_VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(V22_VIEWS)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		FLOW_VIEWS=$(V22_VIEWS) FLOW_FINAL=$(V22_FINAL) VIEW_CORNER=$$corner $(call v22_stage,flow/v22/timing_model.tcl) \
			> $(V22_VIEWS)/model_$$corner.log 2>&1 || { tail -20 $(V22_VIEWS)/model_$$corner.log; exit 1; }; \
		echo "views: $$corner $$(grep -h '^worst slack' $(V22_VIEWS)/model_$$corner.log | tr '\n' ' ')"; \
	done
	for mode in func shift; do \
		python3 flow/handoff_sdc.py --sdc $$(test $$mode = func && echo $(V22_SDC) || echo sdc/dba_shift.sdc) \
			--slow $(V22_VIEWS)/clock_reference_SS.txt --fast $(V22_VIEWS)/clock_reference_FF.txt --out $(V22_VIEWS)/dba_$$mode.sdc || exit 1; \
	done
	cp -r $(V22_PLATFORM) $(V22_VIEWS)/platform
	sed -i '1{/^#/d}' $(V22_VIEWS)/dba_top.lef
	sed -i '1i # Generated by make v22-views from the routed block. Do not edit.' $(V22_VIEWS)/dba_top.lef

# The hand-off constraints, read against the slow model, with no warning and no port left unconstrained
v22-handoff-sdc: $(V22_VIEWS)/dba_top.lef
	mkdir -p $(V22_HANDOFF)
	status=0; \
	for mode in func shift; do \
		HANDOFF_VIEWS=$(V22_VIEWS) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode HANDOFF_SDC=$(V22_VIEWS)/dba_$$mode.sdc HANDOFF_WORK=$(V22_HANDOFF) \
			$(call v22_stage,checks/handoff_model.tcl) > $(V22_HANDOFF)/sdc_$$mode.log 2>&1; \
		python3 checks/handoff_compare.py sdc --log $(V22_HANDOFF)/sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# The same check on a copy with the input delays of ahb_hsel removed, which must fail
v22-handoff-sdc-bad: $(V22_VIEWS)/dba_top.lef
	mkdir -p $(V22_HANDOFF)/bad
	sed 's/{ahb_hsel /{/' $(V22_VIEWS)/dba_func.sdc > $(V22_HANDOFF)/bad/dba_func.sdc
	! cmp -s $(V22_VIEWS)/dba_func.sdc $(V22_HANDOFF)/bad/dba_func.sdc
	HANDOFF_VIEWS=$(V22_VIEWS) HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_SDC=$(V22_HANDOFF)/bad/dba_func.sdc HANDOFF_WORK=$(V22_HANDOFF)/bad \
		$(call v22_stage,checks/handoff_model.tcl) > $(V22_HANDOFF)/bad/sdc_func.log 2>&1
	python3 checks/handoff_compare.py sdc --log $(V22_HANDOFF)/bad/sdc_func.log > $(V22_HANDOFF)/bad/verdict.log 2>&1; test $$? -eq 1
	cat $(V22_HANDOFF)/bad/verdict.log
	grep -q "^handoff_sdc:   ahb_hsel$$" $(V22_HANDOFF)/bad/verdict.log
	grep -q "^handoff_sdc: .*check_setup.*: FAIL$$" $(V22_HANDOFF)/bad/verdict.log
	@echo "v22-handoff-sdc-bad: PASS, the copy without the delays of ahb_hsel failed"

# Slack of each port group on the model under the hand-off constraints and on the routed block, one corner a session
v22-handoff-compare: $(V22_VIEWS)/dba_top.lef
	mkdir -p $(V22_HANDOFF)
	for corner in $(VIEW_CORNERS); do \
		for mode in func shift; do \
			HANDOFF_VIEWS=$(V22_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(V22_VIEWS)/dba_$$mode.sdc HANDOFF_WORK=$(V22_HANDOFF) \
				$(call v22_stage,checks/handoff_model.tcl) > $(V22_HANDOFF)/model_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(V22_HANDOFF)/model_$${mode}_$$corner.log; exit 1; }; \
			HANDOFF_VIEWS=$(V22_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode FLOW_FINAL=$(V22_FINAL) \
				$(call v22_stage,checks/v22/handoff_routed.tcl) > $(V22_HANDOFF)/routed_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(V22_HANDOFF)/routed_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 checks/handoff_compare.py compare --work $(V22_HANDOFF) --views $(V22_VIEWS) --out $(V22_VIEWS)/handoff_compare.txt

# The whole set in the build folder, checked
v22-views: $(V22_VIEWS)/dba_top.lef v22-gds v22-handoff-sdc
	$(PYTHON_EXE) checks/lef_layers.py --lef $(V22_VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(V22_PLATFORM)/asap7_tech_m7.lef \
		> $(V22_BUILD)/lef_layers.log 2>&1; status=$$?; grep -h "PASS\|FAIL\|above\|on M7" $(V22_BUILD)/lef_layers.log; exit $$status
	cp $(V22_BUILD)/dba_top.gds $(V22_VIEWS)/dba_top.gds
	for file in $(VIEW_FILES); do \
		head -1 $(V22_VIEWS)/$$file | grep -q "Generated by make" \
			|| { echo "v22-views: $$file has no generated-by line"; exit 1; }; \
	done

# Copy the views of release 2.2 into views/2.2
v22-views-commit: v22-views
	mkdir -p views/2.2
	for file in $(VIEW_FILES); do cp $(V22_VIEWS)/$$file views/2.2/$$file; done

# Release 2.0's footprint: outline, every pin and the M7 supply shapes of the abstract
v22-footprint: $(V22_VIEWS)/dba_top.lef
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V22_VIEWS)/dba_top.lef

# SLVT share and utilization of the final layout, against the limit in release 2.2's settings
v22-vt-share: $(V22_FINAL).odb
	python3 checks/vt_share.py --settings $(V22_SETTINGS) --def $(V22_FINAL).def --lef $(V22_CHECK_LEFS)

# Clock skew and insertion at the port registers of the final layout, one session a corner, and the port registers'
# mean arrival at SS and FF against release 2.0's final layout, measured by the same script
v22-port-clock: $(V22_FINAL).odb
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_DEF=$(V22_FINAL).def CHECK_SPEF=$(V22_FINAL).spef CHECK_CORNER=$$corner \
			$(call v22_stage,checks/v22/port_clock.tcl) > $(V22_BUILD)/port_clock_$$corner.log 2>&1 || status=1; \
		grep -h "^port_clock:" $(V22_BUILD)/port_clock_$$corner.log; \
	done; \
	for corner in SS FF; do \
		CHECK_DEF=$(V2_FINAL).def CHECK_SPEF=$(V2_FINAL).spef CHECK_CORNER=$$corner FLOW_PLATFORM=$(V2_PLATFORM) \
			$(call lay_out,checks/v22/port_clock.tcl) > $(V22_BUILD)/port_clock_v2_$$corner.log 2>&1 || status=1; \
	done; \
	python3 checks/v22/port_arrival.py --reference $(V22_BUILD)/port_clock_v2_SS.log $(V22_BUILD)/port_clock_v2_FF.log \
		--reports $(V22_BUILD)/port_clock_SS.log $(V22_BUILD)/port_clock_FF.log || status=1; \
	exit $$status

# The setup slack spread that the hold repair's setup reserve is set from, on the routed wires
v22-hold-reserve: $(V22_FINAL).odb
	CHECK_DATABASE=$(V22_FINAL).odb CHECK_SPEF=$(V22_FINAL).spef CHECK_HOLD_WINDOW=30 $(call v22_stage,checks/v22/hold_reserve.tcl) \
		> $(V22_BUILD)/hold_reserve.log 2>&1; status=$$?; grep -h "^hold_reserve:" $(V22_BUILD)/hold_reserve.log; exit $$status

# The release 2.2 checks, each seen to fail on a copy with a planted fault
V22_FAULTS := $(V22_BUILD)/faults
v22-check-faults: v22-views
	mkdir -p $(V22_FAULTS)
	$(PYTHON_EXE) checks/gds_layers.py --gds $(V22_BUILD)/dba_top.gds --tech $(KLAYOUT_TECH) --plant M8 --copy $(V22_FAULTS)/dba_top_m8.gds \
		> $(V22_FAULTS)/gds_layers.log 2>&1; test $$? -eq 1
	grep -q "^gds_layers: FAIL 1 shapes above M7" $(V22_FAULTS)/gds_layers.log
	$(PYTHON_EXE) checks/lef_layers.py --lef $(V22_VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(V22_PLATFORM)/asap7_tech_m7.lef \
		--plant M8 --copy $(V22_FAULTS)/dba_top_m8.lef > $(V22_FAULTS)/lef_layers.log 2>&1; test $$? -eq 1
	grep -q "^lef_layers: FAIL 1 layer statements above M7" $(V22_FAULTS)/lef_layers.log
	python3 checks/vt_share.py --settings $(V22_SETTINGS) --def $(V22_FINAL).def --lef $(V22_CHECK_LEFS) \
		--plant-slvt 0.4 --copy $(V22_FAULTS)/slvt.def > $(V22_FAULTS)/vt_share.log 2>&1; test $$? -eq 1
	grep -q "^vt_share: FAIL SLVT share" $(V22_FAULTS)/vt_share.log
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V22_VIEWS)/dba_top.lef --plant-move 'ahb_haddr[0]' \
		--copy $(V22_FAULTS)/dba_top_moved.lef > $(V22_FAULTS)/footprint.log 2>&1; test $$? -eq 1
	grep -q "^footprint: pin ahb_haddr\[0\]: shapes differ" $(V22_FAULTS)/footprint.log
	grep -q "^footprint: FAIL 1 differences" $(V22_FAULTS)/footprint.log
	sed 's|^\(Total .*%\) *0 / *0 / *0$$|\1  3 /  0 /  3|' $(V22_BUILD)/8_groute.log > $(V22_FAULTS)/8_groute_overflow.log
	python3 flow/route_gate.py --settings $(V22_SETTINGS) --log $(V22_FAULTS)/8_groute_overflow.log > $(V22_FAULTS)/route_gate.log 2>&1; test $$? -eq 1
	grep -q "^route_gate: FAIL the global route overflows" $(V22_FAULTS)/route_gate.log
	CHECK_PLANT_DELAYS=4 CHECK_DEF=$(V22_FINAL).def CHECK_SPEF=$(V22_FINAL).spef CHECK_CORNER=SS \
		$(call v22_stage,checks/v22/port_clock.tcl) > $(V22_FAULTS)/port_clock.log 2>&1; test $$? -eq 1
	grep -q "^port_clock: core_clk .* 1 outside: FAIL" $(V22_FAULTS)/port_clock.log
	python3 checks/v22/port_arrival.py --reference $(V22_BUILD)/port_clock_v2_SS.log --reports $(V22_BUILD)/port_clock_SS.log \
		--corners SS --plant-shift 6 > $(V22_FAULTS)/port_arrival.log 2>&1; test $$? -eq 1
	grep -q "^port_arrival: FAIL 1 of 2 means outside the band" $(V22_FAULTS)/port_arrival.log
	@echo "v22-check-faults: PASS, each check failed on its planted fault"

# The gate-level checks on copies of the final netlist, each with one fault that its check must report
v22-gate-checks-bad: CHECKS_BUILD := $(V22_BUILD)/checks
v22-gate-checks-bad: $(V22_FINAL).odb
	python3 checks/v2/gate_mutants.py $(V22_FINAL).v --chains $(V22_BUILD)/scan_chains.txt --out $(CHECKS_BUILD)/bad
	$(call expect_failure,scan_shift,cut_chain,^scan_shift: +3 .*FAIL,--chains $(V22_BUILD)/scan_chains.txt)
	$(call expect_failure,scan_shift,swapped_inputs,^scan_shift: +4 .*carries scan_in\[9\],--chains $(V22_BUILD)/scan_chains.txt)
	$(call expect_failure,reset_unknowns,no_reset,^reset_unknowns: map0_last .*FAIL,)
	@echo "v22-gate-checks-bad: PASS, each faulty copy failed its check"

# The project's own checks of the release 2.2 layout: every part runs, and the target fails if any of them does
v22-checks: $(V22_FINAL).odb
	status=0; \
	$(MAKE) --no-print-directory v22-views || status=1; \
	$(MAKE) --no-print-directory v22-footprint || status=1; \
	$(MAKE) --no-print-directory v22-vt-share || status=1; \
	$(MAKE) --no-print-directory v22-port-clock || status=1; \
	$(V22_MAKE) gate-checks GATE_NETLIST=$(V22_FINAL).v || status=1; \
	$(MAKE) --no-print-directory v22-gate-checks-bad || status=1; \
	$(MAKE) --no-print-directory v22-handoff-sdc-bad || status=1; \
	$(MAKE) --no-print-directory v22-handoff-compare || status=1; \
	$(MAKE) --no-print-directory v22-hold-reserve || status=1; \
	$(MAKE) --no-print-directory v22-check-faults || status=1; \
	exit $$status


# CI: release 2.2's flow through placement with its spare cells, its checks, and equivalence with its RTL
.PHONY: v22-ci-flow signoff-v22
v22-ci-flow: $(V22_BUILD)/6_place.odb
	for mode in func shift grid; do \
		CHECK_MODE=$$mode CHECK_DATABASE=$(V22_BUILD)/6_place.odb $(call v22_stage,checks/v22/flow_check.tcl) > $(V22_BUILD)/flow_check_$$mode.log 2>&1; \
		status=$$?; grep -h "flow_check:" $(V22_BUILD)/flow_check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	python3 checks/v2/floorplan_check.py --settings $(V2_SETTINGS) --floorplan $(V22_BUILD)/3_scan.def --placed $(V22_BUILD)/6_place.def \
		--tech-lef $(V22_PLATFORM)/asap7_tech_m7.lef --lef $(wordlist 2,5,$(V22_LEFS))
	python3 flow/v2/floorplan.py --settings $(V2_SETTINGS) --netlist $(V22_NETLIST) --lef $(wordlist 2,5,$(V22_LEFS)) \
		--out $(V22_BUILD)/floorplan_check | grep "^floorplan: die"
	$(call prove_equal,$(V22_BUILD)/equivalence,$(V22_BUILD)/6_place.v,$(V22_BUILD)/synth/stages,$(V22_RTL))


# Power tables: the standard cells' power by kind, unit and threshold voltage from each sign-off run's per-instance
# file, over the whole workload and over its traffic window, for release 2.0 and release 2.2 side by side
# The traffic-window runs are the sign-off's power check alone, on the same layouts, from the end of the set-up.
.PHONY: v22-traffic-window v22-traffic-window-check v22-power-windows v22-power-tables v22-power-bad
V22_POWER := build/v22-power
v22-traffic-window:
	python3 checks/v22/traffic_window.py --release 2.0 --no-compare --config signoff/dba2_traffic.toml
	python3 checks/v22/traffic_window.py --release 2.2 --no-compare --template signoff/dba2_low_power.toml \
		--config signoff/dba2_low_power_traffic.toml

# The window's start from the RTL runs against the sign-off's own gate-level workload runs, cycle for cycle
v22-traffic-window-check:
	python3 checks/v22/traffic_window.py --release 2.0
	python3 checks/v22/traffic_window.py --release 2.2

v22-power-windows:
	status=0; \
	for config in dba2_traffic dba2_low_power_traffic; do \
		signoff run signoff/$$config.toml --only power -j 4 --out build/signoff/$$config > $(V22_POWER)/$$config.log 2>&1 || status=1; \
		grep -h "^figures:\|^SIGNOFF" $(V22_POWER)/$$config.log; \
	done; \
	exit $$status

v22-power-tables:
	mkdir -p $(V22_POWER)
	python3 checks/v22/power_breakdown.py build/signoff/dba2 --label 2.0 --limits signoff/dba.limits.toml --tsv $(V22_POWER)/2.0.tsv
	python3 checks/v22/power_breakdown.py build/signoff/dba2_traffic --label "2.0 traffic" --limits signoff/dba.limits.toml \
		--tsv $(V22_POWER)/2.0_traffic.tsv
	python3 checks/v22/power_breakdown.py build/signoff/dba2_low_power --label 2.2 --limits signoff/dba.limits.toml \
		--tsv $(V22_POWER)/2.2.tsv --compare $(V22_POWER)/2.0.tsv
	python3 checks/v22/power_breakdown.py build/signoff/dba2_low_power_traffic --label "2.2 traffic" --limits signoff/dba.limits.toml \
		--tsv $(V22_POWER)/2.2_traffic.tsv --compare $(V22_POWER)/2.0_traffic.tsv

# Routed length of the nets that the macros' outputs drive, on release 2.2's and release 2.0's final layouts
# Sign-off counts their switching into the macros' Liberty power; the report judges nothing.
.PHONY: v22-macro-nets
v22-macro-nets: $(V22_FINAL).odb
	mkdir -p $(V22_POWER)
	MACRO_NETS_DB=$(V22_FINAL).odb $(call v22_stage,checks/v22/macro_nets.tcl) > $(V22_POWER)/macro_nets_2.2.log 2>&1 \
		|| { tail -5 $(V22_POWER)/macro_nets_2.2.log; exit 1; }
	MACRO_NETS_DB=$(V2_FINAL).odb $(call v22_stage,checks/v22/macro_nets.tcl) > $(V22_POWER)/macro_nets_2.0.log 2>&1 \
		|| { tail -5 $(V22_POWER)/macro_nets_2.0.log; exit 1; }
	@for release in 2.2 2.0; do echo "release $$release: $$(grep -h '^macro_nets: [0-9]' $(V22_POWER)/macro_nets_$$release.log)"; done

# The breakdown on a copy of release 2.0's per-instance file with one row taken out, which must fail
v22-power-bad:
	python3 checks/v22/power_breakdown.py build/signoff/dba2 --label 2.0 --limits signoff/dba.limits.toml \
		--plant-missing-row $(V22_POWER)/planted

# Release 2.2 to GDS and views, its testbenches, its own checks and its sign-off run, with the drop at 18 um feed
# points and the hold-buffer report
# Its footprint and port registers are judged against release 2.0's final layout, which make signoff builds in the
# other lane first, so the target stops where that layout is missing rather than building it beside that lane.
V22_SIGNOFF_OUT ?= build/signoff/dba2_low_power
signoff-v22:
	test -f $(V2_FINAL).def -a -f $(V2_FINAL).spef || { echo "signoff-v22: release 2.0's final layout $(V2_FINAL) is missing"; exit 1; }
	status=0; \
	$(MAKE) --no-print-directory v22-bench || status=1; \
	$(MAKE) --no-print-directory v22-bench-logs-bad || status=1; \
	$(MAKE) --no-print-directory v22-bench-four-state || status=1; \
	$(MAKE) --no-print-directory v22-checks || status=1; \
	signoff run signoff/dba2_low_power.toml -j $(V22_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(V22_BUILD)/signoff.log 2>&1 || status=1; \
	tail -45 $(V22_BUILD)/signoff.log; \
	grep -q "^SIGNOFF PASS\|^SIGNOFF OPEN" $(V22_BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory v22-hold-report || status=1; \
	$(MAKE) --no-print-directory v22-hold-report-bad || status=1; \
	signoff run signoff/dba2_low_power_feed_18.toml --only ir -v -j 2 --out build/signoff/dba2_low_power_feed_18 \
		> $(V22_BUILD)/feed_18.log 2>&1 || status=1; \
	grep -h "drop/\|^SIGNOFF" $(V22_BUILD)/feed_18.log; \
	exit $$status

# Release 2.2's regressions that judge no sign-off figure: the port trace comparison with its planted fault, release
# 2.1's bridge testbench on its RTL, the power tables of the whole workload and its traffic window beside release 2.0's,
# and the routed length of the macros' output nets
.PHONY: v22-regressions
v22-regressions:
	status=0; \
	$(MAKE) --no-print-directory v22-trace || status=1; \
	$(MAKE) --no-print-directory v22-bridge || status=1; \
	$(MAKE) --no-print-directory v22-power-windows || status=1; \
	$(MAKE) --no-print-directory v22-power-tables || status=1; \
	$(MAKE) --no-print-directory v22-power-bad || status=1; \
	$(MAKE) --no-print-directory v22-macro-nets || status=1; \
	exit $$status

# Hold buffers on the 100 worst core_clk setup paths at SS of release 2.2's sign-off run, and the same with one planted
.PHONY: v22-hold-report v22-hold-report-bad
v22-hold-report:
	SIGNOFF_OUT=$(V22_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V22_PLATFORM) $(call time_as_signoff,checks/v22/setup_hold_buffers.tcl) \
		> $(V22_BUILD)/setup_hold_buffers.log 2>&1; status=$$?; grep -h "^setup_hold_buffers:" $(V22_BUILD)/setup_hold_buffers.log; exit $$status
v22-hold-report-bad:
	CHECK_PLANT=1 SIGNOFF_OUT=$(V22_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V22_PLATFORM) \
		$(call time_as_signoff,checks/v22/setup_hold_buffers.tcl) > $(V22_BUILD)/setup_hold_buffers_bad.log 2>&1; test $$? -eq 1
	grep -h "planted\|FAIL" $(V22_BUILD)/setup_hold_buffers_bad.log
	grep -q "^setup_hold_buffers: worst path .* carries 1 hold buffers .*: FAIL$$" $(V22_BUILD)/setup_hold_buffers_bad.log

# Pictures of the routed release 2.2 block, and the small one for the README, committed with this rule as their generator
.PHONY: v22-doc-picture
$(V22_BUILD)/routed.png: $(V22_FINAL).odb flow/v22/picture.tcl
	PICTURE_DEF=$(V22_FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 FLOW_BUILD=$(V22_BUILD) FLOW_PLATFORM=$(V22_PLATFORM) \
		$(call draw,flow/v22/picture.tcl) > $(V22_BUILD)/picture_routed.log 2>&1 || { tail -20 $(V22_BUILD)/picture_routed.log; exit 1; }
v22-doc-picture: $(V22_BUILD)/routed.png
	convert $(V22_BUILD)/routed.png -resize 480x -colors 64 -strip PNG8:doc/images/routed_2.2.png

endif
