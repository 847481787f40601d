# Release 2.1 flow: release 2.0's RTL, outline, macros, pins, grid and spare cells, closed at 900 MHz

# Like flow/v2.mk, this file is skipped in the sub-makes that run release 1.x rules on another build.
ifndef V2_REUSE

V21_BUILD ?= build/v21
V21_SOURCE := $(V21_BUILD)/source
V21_PLATFORM := $(V21_BUILD)/platform
V21_PERIOD_NS := 1.111
V21_FILE_LIST := rtl/v21/files.f
V21_RTL := $(addprefix $(V21_SOURCE)/,$(shell cat $(V21_FILE_LIST) 2>/dev/null))
V21_NETLIST := $(V21_BUILD)/synth/dba_top.v
V21_FINAL := $(V21_BUILD)/10_eco
V21_SDC := sdc/dba_func_900.sdc
V21_SETTINGS := flow/v21/settings.tcl
V21_COMMON := $(V21_SETTINGS) $(V2_SETTINGS) flow/settings.tcl flow/v21/libraries.tcl $(V21_SDC) sdc/dba_ports.sdc tools/tools.mk
V21_SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
V21_LEFS := $(V21_PLATFORM)/asap7_tech_m7.lef $(wordlist 2,5,$(LAYOUT_LEFS))
V21_LAYOUT_LEFS := $(V21_LEFS) $(V21_SLVT_LEF)
V21_CELL_GDS := $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
V21_SIGNOFF_JOBS ?= 4

# A stage script of release 2.1: $(call v21_stage,SCRIPT)
v21_stage = FLOW_BUILD=$(V21_BUILD) FLOW_PLATFORM=$(V21_PLATFORM) $(call lay_out,$(1))

.PHONY: v21-source v21-bench v21-bench-four-state v21-synth v21-floorplan v21-place v21-cts v21-groute v21-route v21-eco

# Copy the sources and apply the bench patch as release 2.0 does, and give the description the 900 MHz period
$(V21_BUILD)/source.sum: FORCE
	$(call checksum,source $(V21_PERIOD_NS) $(V21_SDC),eco/bench.patch flow/v2/source.py flow/v21/design.py $(V2_COPIED))
$(V21_BUILD)/design.json: $(V21_BUILD)/source.sum
	rm -rf $(V21_SOURCE)
	mkdir -p $(V21_SOURCE)
	cp -r rtl tb model tests sim design.json $(V21_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(V21_SOURCE) < eco/bench.patch
	python3 flow/v2/source.py --source $(V21_SOURCE) --files $(V21_FILE_LIST) --config flow/v21.mk --out $@
	python3 flow/v21/design.py --design $@ --period $(V21_PERIOD_NS) --sdc $(V21_SDC)
	sed -i 's/^period_ns=1.25$$/period_ns=$(V21_PERIOD_NS)/' $(V21_SOURCE)/tb/run.sh
	grep -q '^period_ns=$(V21_PERIOD_NS)$$' $(V21_SOURCE)/tb/run.sh
v21-source: $(V21_BUILD)/design.json

# Release 2.0's model, cases and testbench runs on the copy, whose run script has the 900 MHz period
# The testbench passes when exactly the runs listed in tests/v21/bench_misses.txt fail.
v21-bench: $(V21_BUILD)/design.json
	cd $(V21_SOURCE) && python3 -m pytest -q model/test_model.py
	rm -rf $(V21_BUILD)/cases
	cp -r $(V21_SOURCE)/tests/cases $(V21_BUILD)/cases
	cd $(V21_SOURCE) && python3 model/gen_cases.py
	diff -r $(V21_BUILD)/cases $(V21_SOURCE)/tests/cases
	$(V21_SOURCE)/tb/run.sh | tee $(V21_BUILD)/bench.log; true
	python3 checks/v21/bench_misses.py --log $(V21_BUILD)/bench.log --misses tests/v21/bench_misses.txt

v21-bench-four-state: $(V21_BUILD)/design.json
	mkdir -p $(V21_SOURCE)/tools
	cp tools/simulate.sh $(V21_SOURCE)/tools/simulate.sh
	FOUR_STATE=1 $(V21_SOURCE)/tb/run.sh | tee $(V21_BUILD)/bench_four_state.log; true
	python3 checks/v21/bench_misses.py --log $(V21_BUILD)/bench_four_state.log --misses tests/v21/bench_misses.txt

# The miss check on a copy of the results with one more failing run and on a list that names a passing run, each of which must fail
.PHONY: v21-bench-misses-bad
v21-bench-misses-bad:
	mkdir -p $(V21_BUILD)/faults
	sed 's/^\(+test=closes .*s  \)BENCH PASS$$/\1BENCH FAIL: 1 errors/' $(V21_BUILD)/bench.log > $(V21_BUILD)/faults/bench_more.log
	! cmp -s $(V21_BUILD)/bench.log $(V21_BUILD)/faults/bench_more.log
	python3 checks/v21/bench_misses.py --log $(V21_BUILD)/faults/bench_more.log --misses tests/v21/bench_misses.txt \
		> $(V21_BUILD)/faults/bench_more.verdict 2>&1; test $$? -eq 1
	grep -q "^bench_misses: +test=closes fails and is not listed" $(V21_BUILD)/faults/bench_more.verdict
	printf '+test=core_reset  listed although it passes\n' > $(V21_BUILD)/faults/stale_misses.txt
	python3 checks/v21/bench_misses.py --log $(V21_BUILD)/bench.log --misses $(V21_BUILD)/faults/stale_misses.txt \
		> $(V21_BUILD)/faults/stale_misses.verdict 2>&1; test $$? -eq 1
	grep -q "^bench_misses: +test=core_reset passes, so it is no longer a miss" $(V21_BUILD)/faults/stale_misses.verdict
	@echo "v21-bench-misses-bad: PASS, both copies failed the miss check"

# Technology with the stack cut to M7
$(V21_BUILD)/platform.sum: FORCE
	$(call checksum,platform,flow/tech/reduce_stack.py)
$(V21_PLATFORM)/asap7_tech_m7.lef: $(V21_BUILD)/platform.sum
	python3 flow/tech/reduce_stack.py --out $(V21_PLATFORM)

# Synthesize release 2.1's RTL against the 900 MHz constraints, with release 2.0's script and libraries
$(V21_BUILD)/synth.sum: FORCE $(V21_BUILD)/design.json $(V21_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(V21_RTL),$(V21_RTL) tools/synth.tcl $(V21_SDC) sdc/dba_ports.sdc)
$(V21_NETLIST): $(V21_BUILD)/synth.sum
	@test -n "$(V21_RTL)" || { echo "v21: $(V21_FILE_LIST) lists no RTL"; exit 1; }
	rm -rf $(V21_BUILD)/synth
	FLOW_TECH_LEF=$(V21_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V21_BUILD)/synth,$(V21_SDC),$(V21_RTL)) \
		> $(V21_BUILD)/synth.log 2>&1 || { tail -20 $(V21_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(V21_BUILD)/synth.log)
v21-synth: $(V21_NETLIST)

# Release 2.0's floorplan, macro places and pins, by its own scripts and settings
$(V21_BUILD)/floorplan.sum: FORCE $(V21_NETLIST)
	$(call checksum,floorplan,$(V21_NETLIST) $(V2_COMMON) flow/v2/floorplan.py flow/floorplan.py flow/pins.py flow/flow_settings.py \
		flow/v2/floorplan.tcl $(V21_LEFS))
$(V21_BUILD)/1_floorplan.odb: $(V21_BUILD)/floorplan.sum
	mkdir -p $(V21_BUILD)/floorplan
	python3 flow/v2/floorplan.py --settings $(V2_SETTINGS) --netlist $(V21_NETLIST) --lef $(wordlist 2,5,$(V21_LEFS)) --out $(V21_BUILD)/floorplan
	python3 flow/pins.py --settings $(V2_SETTINGS) --plan $(V21_BUILD)/floorplan/plan.json --netlist $(V21_NETLIST) --out $(V21_BUILD)/floorplan
	FLOW_NETLIST=$(V21_NETLIST) $(call v21_stage,flow/v2/floorplan.tcl) > $(V21_BUILD)/1_floorplan.log 2>&1 \
		|| { tail -20 $(V21_BUILD)/1_floorplan.log; exit 1; }

# Release 2.0's taps and power grid
$(V21_BUILD)/grid.sum: FORCE $(V21_BUILD)/1_floorplan.odb
	$(call checksum,grid,$(V21_BUILD)/1_floorplan.def $(V2_SETTINGS) flow/v2/grid.tcl)
$(V21_BUILD)/2_grid.odb: $(V21_BUILD)/grid.sum
	$(call v21_stage,flow/v2/grid.tcl) > $(V21_BUILD)/2_grid.log 2>&1 || { tail -20 $(V21_BUILD)/2_grid.log; exit 1; }
	@grep -h "WARNING" $(V21_BUILD)/2_grid.log || true

# Scan flop swap
$(V21_BUILD)/scan.sum: FORCE $(V21_BUILD)/2_grid.odb
	$(call checksum,scan,$(V21_BUILD)/2_grid.def flow/scan_swap.tcl)
$(V21_BUILD)/3_scan.odb: $(V21_BUILD)/scan.sum
	$(call v21_stage,flow/scan_swap.tcl) > $(V21_BUILD)/3_scan.log 2>&1 || { tail -20 $(V21_BUILD)/3_scan.log; exit 1; }
	@grep -h "scan_swap:" $(V21_BUILD)/3_scan.log

# Global placement against the 900 MHz constraints, and scan stitching
$(V21_BUILD)/gplace.sum: FORCE $(V21_BUILD)/3_scan.odb
	$(call checksum,gplace,$(V21_BUILD)/3_scan.def $(V21_COMMON) flow/v21/global_place.tcl flow/v21/scan_stitch.tcl flow/output_registers.tcl)
$(V21_BUILD)/4_gplace.odb: $(V21_BUILD)/gplace.sum
	$(call v21_stage,flow/v21/global_place.tcl) > $(V21_BUILD)/4_gplace.log 2>&1 || { tail -20 $(V21_BUILD)/4_gplace.log; exit 1; }
	@grep -h "GPL-1019\|GPL-0106\|scan_stitch:.*other clock" $(V21_BUILD)/4_gplace.log

# Release 2.0's spare cells: count, mix and spread
$(V21_BUILD)/spare.sum: FORCE $(V21_BUILD)/4_gplace.odb
	$(call checksum,spare,$(V21_BUILD)/4_gplace.def $(V2_SETTINGS) flow/v2/spares.tcl)
$(V21_BUILD)/5_spare.odb: $(V21_BUILD)/spare.sum
	$(call v21_stage,flow/v2/spares.tcl) > $(V21_BUILD)/5_spare.log 2>&1 || { tail -20 $(V21_BUILD)/5_spare.log; exit 1; }
	@grep -h "^spares:" $(V21_BUILD)/5_spare.log

# Repair with every threshold voltage, and detailed placement
$(V21_BUILD)/place.sum: FORCE $(V21_BUILD)/5_spare.odb
	$(call checksum,place,$(V21_BUILD)/5_spare.def $(V21_COMMON) flow/v21/place.tcl flow/v21/vt.tcl flow/unit_timing.tcl)
$(V21_BUILD)/6_place.odb: $(V21_BUILD)/place.sum
	$(call v21_stage,flow/v21/place.tcl) > $(V21_BUILD)/6_place.log 2>&1 || { tail -20 $(V21_BUILD)/6_place.log; exit 1; }
	@grep -h "^worst slack\|^tns\|utilization\|^vt:" $(V21_BUILD)/6_place.log

# Clock trees, through the macros' clock gates, and timing repair at both corners
$(V21_BUILD)/cts.sum: FORCE $(V21_BUILD)/6_place.odb
	$(call checksum,cts,$(V21_BUILD)/6_place.def $(V21_COMMON) flow/v21/corners.tcl flow/v21/cts.tcl flow/v2/closure.tcl flow/v21/vt.tcl \
		flow/scan_enable_tree.tcl)
$(V21_BUILD)/7_cts.odb: $(V21_BUILD)/cts.sum
	$(call v21_stage,flow/v21/cts.tcl) > $(V21_BUILD)/7_cts.log 2>&1 || { tail -20 $(V21_BUILD)/7_cts.log; exit 1; }
	@grep -h "^worst slack\|^tns\|^cts:.*\(tree\|gate\)\|^closure:\|Design area\|^vt:" $(V21_BUILD)/7_cts.log

# Global routing
$(V21_BUILD)/groute.sum: FORCE $(V21_BUILD)/7_cts.odb
	$(call checksum,groute,$(V21_BUILD)/7_cts.def $(V21_COMMON) flow/v21/corners.tcl flow/v21/global_route.tcl flow/v2/closure.tcl flow/v21/vt.tcl)
$(V21_BUILD)/8_groute.odb: $(V21_BUILD)/groute.sum
	$(call v21_stage,flow/v21/global_route.tcl) > $(V21_BUILD)/8_groute.log 2>&1 || { tail -20 $(V21_BUILD)/8_groute.log; exit 1; }
	@grep -h "^worst slack\|^tns\|overflow\|^closure:\|^vt:" $(V21_BUILD)/8_groute.log

# Detailed routing and fill, only after a global route with no overflow and setup within the floor
$(V21_BUILD)/route.sum: FORCE $(V21_BUILD)/8_groute.odb
	$(call checksum,route,$(V21_BUILD)/8_groute.def $(V21_BUILD)/8_groute.guide $(V21_COMMON) flow/v21/corners.tcl flow/v21/route.tcl \
		flow/v2/closure.tcl flow/v21/vt.tcl flow/v21/classes.tcl flow/route_gate.py)
$(V21_BUILD)/9_route.odb: $(V21_BUILD)/route.sum
	python3 flow/route_gate.py --settings $(V21_SETTINGS) --log $(V21_BUILD)/8_groute.log
	$(call v21_stage,flow/v21/route.tcl) > $(V21_BUILD)/9_route.log 2>&1 || { tail -20 $(V21_BUILD)/9_route.log; exit 1; }
	@grep -h "^worst slack\|^tns\|check_drc\|filler instances\|^closure:\|Design area\|^vt:\|^classes:" $(V21_BUILD)/9_route.log

# Post-route ECO on the extracted wires, with release 2.1's margins, and the timing of its database in both modes
$(V21_BUILD)/eco.sum: FORCE $(V21_BUILD)/9_route.odb
	$(call checksum,eco $(hold_repair_options),$(V21_BUILD)/9_route.def $(V21_COMMON) sdc/dba_shift.sdc flow/v21/corners.tcl \
		flow/v21/eco.tcl flow/v2/closure.tcl flow/v21/vt.tcl flow/v21/classes.tcl flow/v21/final_timing.tcl)
$(V21_FINAL).odb: $(V21_BUILD)/eco.sum
	FLOW_HOLD_REPAIR_OPTIONS='$(hold_repair_options)' $(call v21_stage,flow/v21/eco.tcl) > $(V21_FINAL).log 2>&1 \
		|| { tail -20 $(V21_FINAL).log; exit 1; }
	@grep -h "^eco:\|^closure:\|RSZ-00\(46\|32\)\|check_drc\|^vt:\|^classes:" $(V21_FINAL).log
	for mode in func shift; do \
		FLOW_FINAL=$(V21_FINAL) FLOW_MODE=$$mode $(call v21_stage,flow/v21/final_timing.tcl) > $(V21_FINAL)_$$mode.log 2>&1 \
			|| { tail -20 $(V21_FINAL)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(V21_FINAL)_$$mode.log; \
	done

v21-floorplan: $(V21_BUILD)/3_scan.odb
v21-place: $(V21_BUILD)/6_place.odb
v21-cts: $(V21_BUILD)/7_cts.odb
v21-groute: $(V21_BUILD)/8_groute.odb
v21-route: $(V21_BUILD)/9_route.odb
v21-eco: $(V21_FINAL).odb

# GDS and the release 1.x rules on the release 2.1 build, with the SLVT cells' abstract and layout
V21_VIEWS := $(V21_BUILD)/views
V21_HANDOFF := $(V21_VIEWS)/handoff
V21_CHECK_LEFS := $(V21_LAYOUT_LEFS)
V21_MAKE := $(MAKE) --no-print-directory V2_REUSE=1 FLOW_BUILD=$(V21_BUILD) FLOW_FINAL=$(V21_FINAL) FLOW_PLATFORM=$(V21_PLATFORM) \
	SCAN_CHAINS=$(V21_BUILD)/scan_chains.txt CHECKS_BUILD=$(V21_BUILD)/checks LAYOUT_LEFS="$(V21_LAYOUT_LEFS)" CELL_GDS="$(V21_CELL_GDS)"
# The mode's constraints: $(call v21_sdc,MODE)
v21_sdc = $(if $(filter func,$(1)),$(V21_SDC),sdc/dba_shift.sdc)

.PHONY: v21-gds v21-views v21-views-commit v21-handoff-sdc v21-handoff-sdc-bad v21-handoff-compare v21-vt-share v21-port-clock \
	v21-footprint v21-check-faults v21-gate-checks-bad v21-checks v21-hold-reserve v21-classes v21-classes-v2

v21-gds: $(V21_FINAL).odb
	$(V21_MAKE) gds

# Abstract, netlist, parasitics, a timing model for each corner in a session of its own, and the top's constraints
$(V21_BUILD)/views.sum: FORCE $(V21_FINAL).odb
	$(call checksum,views,$(V21_FINAL).def $(V21_COMMON) sdc/dba_shift.sdc flow/v21/corners.tcl flow/v21/abstract.tcl \
		flow/v21/timing_model.tcl flow/handoff_sdc.py flow/v21.mk)
$(V21_VIEWS)/dba_top.lef: $(V21_BUILD)/views.sum
	rm -rf $(V21_VIEWS)
	mkdir -p $(V21_VIEWS)/sdc
	sed '/^set_driving_cell /d' sdc/dba_ports.sdc > $(V21_VIEWS)/sdc/dba_ports.sdc
	cp $(V21_SDC) $(V21_VIEWS)/sdc/dba_func.sdc
	! grep -h "set_driving_cell" $(V21_VIEWS)/sdc/*.sdc
	FLOW_VIEWS=$(V21_VIEWS) FLOW_FINAL=$(V21_FINAL) $(call v21_stage,flow/v21/abstract.tcl) > $(V21_VIEWS)/abstract.log 2>&1 \
		|| { tail -20 $(V21_VIEWS)/abstract.log; exit 1; }
	for corner in $(VIEW_CORNERS); do \
		FLOW_VIEWS=$(V21_VIEWS) FLOW_FINAL=$(V21_FINAL) VIEW_CORNER=$$corner $(call v21_stage,flow/v21/timing_model.tcl) \
			> $(V21_VIEWS)/model_$$corner.log 2>&1 || { tail -20 $(V21_VIEWS)/model_$$corner.log; exit 1; }; \
		echo "views: $$corner $$(grep -h '^worst slack' $(V21_VIEWS)/model_$$corner.log | tr '\n' ' ')"; \
	done
	for mode in func shift; do \
		python3 flow/handoff_sdc.py --sdc $$(test $$mode = func && echo $(V21_SDC) || echo sdc/dba_shift.sdc) \
			--slow $(V21_VIEWS)/clock_reference_SS.txt --fast $(V21_VIEWS)/clock_reference_FF.txt --out $(V21_VIEWS)/dba_$$mode.sdc || exit 1; \
	done
	cp -r $(V21_PLATFORM) $(V21_VIEWS)/platform
	sed -i '1{/^#/d}' $(V21_VIEWS)/dba_top.lef
	sed -i '1i # Generated by make v21-views from the routed block. Do not edit.' $(V21_VIEWS)/dba_top.lef

# The hand-off constraints, read against the slow model, with no warning and no port left unconstrained
v21-handoff-sdc: $(V21_VIEWS)/dba_top.lef
	mkdir -p $(V21_HANDOFF)
	status=0; \
	for mode in func shift; do \
		HANDOFF_VIEWS=$(V21_VIEWS) HANDOFF_CORNER=SS HANDOFF_MODE=$$mode HANDOFF_SDC=$(V21_VIEWS)/dba_$$mode.sdc HANDOFF_WORK=$(V21_HANDOFF) \
			$(call v21_stage,checks/handoff_model.tcl) > $(V21_HANDOFF)/sdc_$$mode.log 2>&1; \
		python3 checks/handoff_compare.py sdc --log $(V21_HANDOFF)/sdc_$$mode.log || status=1; \
	done; \
	exit $$status

# The same check on a copy with the input delays of ahb_hsel removed, which must fail
v21-handoff-sdc-bad: $(V21_VIEWS)/dba_top.lef
	mkdir -p $(V21_HANDOFF)/bad
	sed 's/{ahb_hsel /{/' $(V21_VIEWS)/dba_func.sdc > $(V21_HANDOFF)/bad/dba_func.sdc
	! cmp -s $(V21_VIEWS)/dba_func.sdc $(V21_HANDOFF)/bad/dba_func.sdc
	HANDOFF_VIEWS=$(V21_VIEWS) HANDOFF_CORNER=SS HANDOFF_MODE=func HANDOFF_SDC=$(V21_HANDOFF)/bad/dba_func.sdc HANDOFF_WORK=$(V21_HANDOFF)/bad \
		$(call v21_stage,checks/handoff_model.tcl) > $(V21_HANDOFF)/bad/sdc_func.log 2>&1
	python3 checks/handoff_compare.py sdc --log $(V21_HANDOFF)/bad/sdc_func.log > $(V21_HANDOFF)/bad/verdict.log 2>&1; test $$? -eq 1
	cat $(V21_HANDOFF)/bad/verdict.log
	grep -q "^handoff_sdc:   ahb_hsel$$" $(V21_HANDOFF)/bad/verdict.log
	grep -q "^handoff_sdc: .*check_setup.*: FAIL$$" $(V21_HANDOFF)/bad/verdict.log
	@echo "v21-handoff-sdc-bad: PASS, the copy without the delays of ahb_hsel failed"

# Slack of each port group on the model under the hand-off constraints and on the routed block, one corner a session
v21-handoff-compare: $(V21_VIEWS)/dba_top.lef
	mkdir -p $(V21_HANDOFF)
	for corner in $(VIEW_CORNERS); do \
		for mode in func shift; do \
			HANDOFF_VIEWS=$(V21_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$(V21_VIEWS)/dba_$$mode.sdc HANDOFF_WORK=$(V21_HANDOFF) \
				$(call v21_stage,checks/handoff_model.tcl) > $(V21_HANDOFF)/model_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(V21_HANDOFF)/model_$${mode}_$$corner.log; exit 1; }; \
			HANDOFF_VIEWS=$(V21_VIEWS) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode FLOW_FINAL=$(V21_FINAL) \
				$(call v21_stage,checks/v21/handoff_routed.tcl) > $(V21_HANDOFF)/routed_$${mode}_$$corner.log 2>&1 \
				|| { tail -20 $(V21_HANDOFF)/routed_$${mode}_$$corner.log; exit 1; }; \
		done; \
	done
	python3 checks/handoff_compare.py compare --work $(V21_HANDOFF) --views $(V21_VIEWS) --out $(V21_VIEWS)/handoff_compare.txt

# The whole set in the build folder, checked
v21-views: $(V21_VIEWS)/dba_top.lef v21-gds v21-handoff-sdc
	$(PYTHON_EXE) checks/lef_layers.py --lef $(V21_VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(V21_PLATFORM)/asap7_tech_m7.lef \
		> $(V21_BUILD)/lef_layers.log 2>&1; status=$$?; grep -h "PASS\|FAIL\|above\|on M7" $(V21_BUILD)/lef_layers.log; exit $$status
	cp $(V21_BUILD)/dba_top.gds $(V21_VIEWS)/dba_top.gds
	for file in $(VIEW_FILES); do \
		head -1 $(V21_VIEWS)/$$file | grep -q "Generated by make" \
			|| { echo "v21-views: $$file has no generated-by line"; exit 1; }; \
	done

# Copy the views of release 2.1 into views/2.1
v21-views-commit: v21-views
	mkdir -p views/2.1
	for file in $(VIEW_FILES); do cp $(V21_VIEWS)/$$file views/2.1/$$file; done

# Release 2.0's footprint: outline, every pin and the M7 supply shapes of the abstract
v21-footprint: $(V21_VIEWS)/dba_top.lef
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V21_VIEWS)/dba_top.lef

# SLVT share and utilization of the final layout, against the limit in release 2.1's settings
v21-vt-share: $(V21_FINAL).odb
	python3 checks/vt_share.py --settings $(V21_SETTINGS) --def $(V21_FINAL).def --lef $(V21_CHECK_LEFS)

# Clock skew and insertion at the port registers of the final layout, one session a corner
v21-port-clock: $(V21_FINAL).odb
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_DEF=$(V21_FINAL).def CHECK_SPEF=$(V21_FINAL).spef CHECK_CORNER=$$corner \
			$(call v21_stage,checks/v21/port_clock.tcl) > $(V21_BUILD)/port_clock_$$corner.log 2>&1 || status=1; \
		grep -h "^port_clock:" $(V21_BUILD)/port_clock_$$corner.log; \
	done; \
	exit $$status

# The setup slack spread that the hold repair's setup reserve is set from, on the routed wires
v21-hold-reserve: $(V21_FINAL).odb
	CHECK_DATABASE=$(V21_FINAL).odb CHECK_SPEF=$(V21_FINAL).spef CHECK_HOLD_WINDOW=30 $(call v21_stage,checks/v21/hold_reserve.tcl) \
		> $(V21_BUILD)/hold_reserve.log 2>&1; status=$$?; grep -h "^hold_reserve:" $(V21_BUILD)/hold_reserve.log; exit $$status

# The release 2.1 checks, each seen to fail on a copy with a planted fault
V21_FAULTS := $(V21_BUILD)/faults
v21-check-faults: v21-views
	mkdir -p $(V21_FAULTS)
	$(PYTHON_EXE) checks/gds_layers.py --gds $(V21_BUILD)/dba_top.gds --tech $(KLAYOUT_TECH) --plant M8 --copy $(V21_FAULTS)/dba_top_m8.gds \
		> $(V21_FAULTS)/gds_layers.log 2>&1; test $$? -eq 1
	grep -q "^gds_layers: FAIL 1 shapes above M7" $(V21_FAULTS)/gds_layers.log
	$(PYTHON_EXE) checks/lef_layers.py --lef $(V21_VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(V21_PLATFORM)/asap7_tech_m7.lef \
		--plant M8 --copy $(V21_FAULTS)/dba_top_m8.lef > $(V21_FAULTS)/lef_layers.log 2>&1; test $$? -eq 1
	grep -q "^lef_layers: FAIL 1 layer statements above M7" $(V21_FAULTS)/lef_layers.log
	python3 checks/vt_share.py --settings $(V21_SETTINGS) --def $(V21_FINAL).def --lef $(V21_CHECK_LEFS) \
		--plant-slvt 0.4 --copy $(V21_FAULTS)/slvt.def > $(V21_FAULTS)/vt_share.log 2>&1; test $$? -eq 1
	grep -q "^vt_share: FAIL SLVT share" $(V21_FAULTS)/vt_share.log
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V21_VIEWS)/dba_top.lef --plant-move 'ahb_haddr[0]' \
		--copy $(V21_FAULTS)/dba_top_moved.lef > $(V21_FAULTS)/footprint.log 2>&1; test $$? -eq 1
	grep -q "^footprint: pin ahb_haddr\[0\]: shapes differ" $(V21_FAULTS)/footprint.log
	grep -q "^footprint: FAIL 1 differences" $(V21_FAULTS)/footprint.log
	sed 's|^\(Total .*%\) *0 / *0 / *0$$|\1  3 /  0 /  3|' $(V21_BUILD)/8_groute.log > $(V21_FAULTS)/8_groute_overflow.log
	python3 flow/route_gate.py --settings $(V21_SETTINGS) --log $(V21_FAULTS)/8_groute_overflow.log > $(V21_FAULTS)/route_gate.log 2>&1; test $$? -eq 1
	grep -q "^route_gate: FAIL the global route overflows" $(V21_FAULTS)/route_gate.log
	CHECK_PLANT_DELAYS=4 CHECK_DEF=$(V21_FINAL).def CHECK_SPEF=$(V21_FINAL).spef CHECK_CORNER=SS \
		$(call v21_stage,checks/v21/port_clock.tcl) > $(V21_FAULTS)/port_clock.log 2>&1; test $$? -eq 1
	grep -q "^port_clock: core_clk .* 1 outside: FAIL" $(V21_FAULTS)/port_clock.log
	@echo "v21-check-faults: PASS, each check failed on its planted fault"

# The gate-level checks on copies of the final netlist, each with one fault that its check must report
v21-gate-checks-bad: CHECKS_BUILD := $(V21_BUILD)/checks
v21-gate-checks-bad: $(V21_FINAL).odb
	python3 checks/v2/gate_mutants.py $(V21_FINAL).v --chains $(V21_BUILD)/scan_chains.txt --out $(CHECKS_BUILD)/bad
	$(call expect_failure,scan_shift,cut_chain,^scan_shift: +3 .*FAIL,--chains $(V21_BUILD)/scan_chains.txt)
	$(call expect_failure,scan_shift,swapped_inputs,^scan_shift: +4 .*carries scan_in\[9\],--chains $(V21_BUILD)/scan_chains.txt)
	$(call expect_failure,reset_unknowns,no_reset,^reset_unknowns: map0_last .*FAIL,)
	@echo "v21-gate-checks-bad: PASS, each faulty copy failed its check"

# The project's own checks of the release 2.1 layout: every part runs, and the target fails if any of them does
v21-checks: $(V21_FINAL).odb
	status=0; \
	$(MAKE) --no-print-directory v21-views || status=1; \
	$(MAKE) --no-print-directory v21-footprint || status=1; \
	$(MAKE) --no-print-directory v21-vt-share || status=1; \
	$(MAKE) --no-print-directory v21-port-clock || status=1; \
	$(V21_MAKE) gate-checks GATE_NETLIST=$(V21_FINAL).v || status=1; \
	$(MAKE) --no-print-directory v21-gate-checks-bad || status=1; \
	$(MAKE) --no-print-directory v21-handoff-sdc-bad || status=1; \
	$(MAKE) --no-print-directory v21-handoff-compare || status=1; \
	$(MAKE) --no-print-directory v21-hold-reserve || status=1; \
	$(MAKE) --no-print-directory v21-check-faults || status=1; \
	exit $$status

# Release 2.1's bridge around core resets, by its directed testbench in both simulators
# Release 2.0's bridge must fail the same runs, which shows that the testbench can fail.
.PHONY: v21-bridge v21-bridge-short v21-bridge-v20
v21-bridge:
	tests/v21/bridge/run.sh
	FOUR_STATE=1 tests/v21/bridge/run.sh
	$(MAKE) --no-print-directory v21-bridge-v20

v21-bridge-short:
	SHORT=1 tests/v21/bridge/run.sh
	SHORT=1 FOUR_STATE=1 tests/v21/bridge/run.sh

v21-bridge-v20:
	mkdir -p build/bridge-bench
	SHORT=1 BRIDGE=v20 tests/v21/bridge/run.sh > build/bridge-bench/v20.log 2>&1; test $$? -ne 0
	grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" build/bridge-bench/v20.log
	@echo "v21-bridge-v20: PASS, release 2.0's bridge failed the testbench"

# The locked testbench's core_reset and fabric_reset runs over clock pairs and release phases, on releases 2.1, 2.0
# and 1.1, and its whole run list on release 2.1 against fabric clocks of 4.8 and 5.3 ns (tests/v21/ratio)
# Release 2.1 passes when exactly the runs in tests/v21/ratio/misses.txt fail; the other releases' failures are
# their erratum. The planted runs are release 2.1 built from release 2.0's RTL, and a list naming a passing run.
.PHONY: v21-ratio v21-ratio-short v21-ratio-bad
v21-ratio:
	python3 tests/v21/ratio/ratio.py
	python3 tests/v21/ratio/ratio.py --bench
	$(MAKE) --no-print-directory v21-ratio-bad

v21-ratio-short:
	python3 tests/v21/ratio/ratio.py --short

v21-ratio-bad:
	python3 tests/v21/ratio/ratio.py --planted
	mkdir -p build/ratio/faults
	printf 'core_reset_1.0_4.8_0.25_1  listed although it passes\n' > build/ratio/faults/stale_misses.txt
	python3 tests/v21/ratio/ratio.py --short --misses $(CURDIR)/build/ratio/faults/stale_misses.txt \
		> build/ratio/faults/stale_misses.log 2>&1; test $$? -eq 1
	grep -q "core_reset_1.0_4.8_0.25_1 passes, so it is no longer a miss" build/ratio/faults/stale_misses.log
	@echo "v21-ratio-bad: PASS, both planted inputs failed the ratio verdict"

# Release 2.1's frame timer at 900 MHz: FRAME_CYCLES of 112,500 gives 125 us frames, a core reset returns it to 100,000
# until it is written again, and a run left at the reset value must fail the 125 us check
# The two share one source copy, so they run one after the other.
.PHONY: v21-frame v21-frame-four-state
v21-frame:
	tests/v21/frame/run.sh
	tests/v21/frame/run.sh --bad

v21-frame-four-state:
	FOUR_STATE=1 tests/v21/frame/run.sh
	FOUR_STATE=1 tests/v21/frame/run.sh --bad

# Worst setup slack by path class at SS, on release 2.1's final database and, for comparison, on release 2.0's
v21-classes: $(V21_FINAL).odb
	CHECK_DATABASE=$(V21_FINAL).odb CHECK_SPEF=$(V21_FINAL).spef CHECK_SDC=$(V21_SDC) CHECK_LABEL=2.1 \
		$(call v21_stage,checks/v21/path_classes.tcl) > $(V21_BUILD)/path_classes.log 2>&1; status=$$?; \
		grep -h "^classes:\|FAIL" $(V21_BUILD)/path_classes.log; exit $$status
# Release 2.0's database is read as built, without its stages being brought up to date
v21-classes-v2:
	test -f $(V2_FINAL).odb -a -f $(V2_FINAL).spef
	CHECK_DATABASE=$(V2_FINAL).odb CHECK_SPEF=$(V2_FINAL).spef CHECK_SDC=sdc/dba_func.sdc CHECK_LABEL=2.0 \
		$(call v2_stage,checks/v21/path_classes.tcl) > $(V2_BUILD)/path_classes.log 2>&1; status=$$?; \
		grep -h "^classes:\|FAIL" $(V2_BUILD)/path_classes.log; exit $$status

# Leakage at SS by threshold voltage, of release 2.1's final database and of release 2.0's as built
.PHONY: v21-leakage v21-leakage-v2
v21-leakage: $(V21_FINAL).odb
	CHECK_DATABASE=$(V21_FINAL).odb CHECK_SDC=$(V21_SDC) CHECK_LABEL=2.1 $(call v21_stage,checks/v21/leakage.tcl) \
		> $(V21_BUILD)/leakage.log 2>&1; status=$$?; grep -h "^leakage:" $(V21_BUILD)/leakage.log; exit $$status
v21-leakage-v2:
	test -f $(V2_FINAL).odb
	CHECK_DATABASE=$(V2_FINAL).odb CHECK_SDC=sdc/dba_func.sdc CHECK_LABEL=2.0 $(call v2_stage,checks/v21/leakage.tcl) \
		> $(V2_BUILD)/leakage.log 2>&1; status=$$?; grep -h "^leakage:" $(V2_BUILD)/leakage.log; exit $$status

# CI: release 2.1's flow through placement with its spare cells, its checks, and equivalence with its RTL
.PHONY: v21-ci-flow signoff-v21
v21-ci-flow: $(V21_BUILD)/6_place.odb
	for mode in func shift grid; do \
		CHECK_MODE=$$mode CHECK_DATABASE=$(V21_BUILD)/6_place.odb $(call v21_stage,checks/v21/flow_check.tcl) > $(V21_BUILD)/flow_check_$$mode.log 2>&1; \
		status=$$?; grep -h "flow_check:" $(V21_BUILD)/flow_check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	python3 checks/v2/floorplan_check.py --settings $(V2_SETTINGS) --floorplan $(V21_BUILD)/3_scan.def --placed $(V21_BUILD)/6_place.def \
		--tech-lef $(V21_PLATFORM)/asap7_tech_m7.lef --lef $(wordlist 2,5,$(V21_LEFS)) $(V21_SLVT_LEF)
	python3 flow/v2/floorplan.py --settings $(V2_SETTINGS) --netlist $(V21_NETLIST) --lef $(wordlist 2,5,$(V21_LEFS)) \
		--out $(V21_BUILD)/floorplan_check | grep "^floorplan: die"
	$(call prove_equal_all_vts,$(V21_BUILD)/equivalence,$(V21_BUILD)/6_place.v,$(V21_BUILD)/synth/stages,$(V21_RTL))

# Release 2.1 to GDS and views, its testbenches, its own checks, and its sign-off run
# The descriptor store's unit testbench is release 2.0's, so make signoff, which runs release 2.0 beside it, leaves it
# to release 2.0's run (V21_WITH_UNIT=0).
V21_WITH_UNIT ?= 1
signoff-v21:
	status=0; \
	$(MAKE) --no-print-directory v21-bench || status=1; \
	$(MAKE) --no-print-directory v21-bench-misses-bad || status=1; \
	$(MAKE) --no-print-directory v21-bench-four-state || status=1; \
	$(MAKE) --no-print-directory v21-frame || status=1; \
	$(MAKE) --no-print-directory v21-hold || status=1; \
	test "$(V21_WITH_UNIT)" = 0 || $(MAKE) --no-print-directory v2-unit || status=1; \
	$(MAKE) --no-print-directory v21-checks || status=1; \
	$(MAKE) --no-print-directory v21-leakage || status=1; \
	signoff run signoff/dba2_900.toml -j $(V21_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(V21_BUILD)/signoff.log 2>&1 || status=1; \
	tail -45 $(V21_BUILD)/signoff.log; \
	grep -q "^SIGNOFF PASS\|^SIGNOFF OPEN" $(V21_BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory v21-hold-report || status=1; \
	$(MAKE) --no-print-directory v21-hold-report-bad || status=1; \
	signoff run signoff/dba2_900_feed_18.toml --only ir -v -j 2 --out build/signoff/dba2_900_feed_18 \
		> $(V21_BUILD)/feed_18.log 2>&1 || status=1; \
	grep -h "drop/\|^SIGNOFF" $(V21_BUILD)/feed_18.log; \
	exit $$status

# Release 2.1's regressions that judge no sign-off figure: its bridge testbench, the clock-ratio run and the drop at
# feed spacings other than 18 um, run for release 2.1 alone and recorded by commit
.PHONY: v21-regressions
v21-regressions:
	status=0; \
	$(MAKE) --no-print-directory v21-bridge || status=1; \
	$(MAKE) --no-print-directory v21-ratio || status=1; \
	for spacing in 36 9; do \
		signoff run signoff/dba2_900_feed_$$spacing.toml --only ir -v -j 2 --out build/signoff/dba2_900_feed_$$spacing \
			> $(V21_BUILD)/feed_$$spacing.log 2>&1 || status=1; \
		grep -h "drop/\|^SIGNOFF" $(V21_BUILD)/feed_$$spacing.log; \
	done; \
	exit $$status

# Hold buffers on the 100 worst core_clk setup paths at SS of release 2.1's sign-off run, and the same with one planted
V21_SIGNOFF_OUT ?= build/signoff/dba2_900
.PHONY: v21-hold-report v21-hold-report-bad
v21-hold-report:
	SIGNOFF_OUT=$(V21_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V21_PLATFORM) $(call time_as_signoff,checks/v21/setup_hold_buffers.tcl) \
		> $(V21_BUILD)/setup_hold_buffers.log 2>&1; status=$$?; grep -h "^setup_hold_buffers:" $(V21_BUILD)/setup_hold_buffers.log; exit $$status
v21-hold-report-bad:
	CHECK_PLANT=1 SIGNOFF_OUT=$(V21_SIGNOFF_OUT) CHECK_COUNT=100 FLOW_PLATFORM=$(V21_PLATFORM) \
		$(call time_as_signoff,checks/v21/setup_hold_buffers.tcl) > $(V21_BUILD)/setup_hold_buffers_bad.log 2>&1; test $$? -eq 1
	grep -h "planted\|FAIL" $(V21_BUILD)/setup_hold_buffers_bad.log
	grep -q "^setup_hold_buffers: worst path .* carries 1 hold buffers .*: FAIL$$" $(V21_BUILD)/setup_hold_buffers_bad.log

# The close hold's length on release 2.1 at its 1.111 ns period, by a build copy of the hold-length runs
# The copy stands three folders below the root, where the script finds the project, and runs the release 2.0 RTL alone.
.PHONY: v21-hold
v21-hold:
	mkdir -p build/v21-hold/run
	sed -e 's/^period_ns=1\.25$$/period_ns=$(V21_PERIOD_NS)/' -e 's|^build=build/v2-hold$$|build=build/v21-hold|' \
		-e 's/^releases=(1\.1 2\.0)$$/releases=(2.0)/' tests/v2/hold/run.sh > build/v21-hold/run/run.sh
	grep -q '^period_ns=$(V21_PERIOD_NS)$$' build/v21-hold/run/run.sh
	grep -q '^build=build/v21-hold$$' build/v21-hold/run/run.sh
	grep -q '^releases=(2.0)$$' build/v21-hold/run/run.sh
	bash build/v21-hold/run/run.sh
	bash build/v21-hold/run/run.sh --bad

# Pictures of the routed release 2.1 block, and the small one for the README, committed with this rule as their generator
.PHONY: v21-doc-picture
$(V21_BUILD)/routed.png: $(V21_FINAL).odb flow/v21/picture.tcl
	PICTURE_DEF=$(V21_FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 FLOW_BUILD=$(V21_BUILD) FLOW_PLATFORM=$(V21_PLATFORM) \
		$(call draw,flow/v21/picture.tcl) > $(V21_BUILD)/picture_routed.log 2>&1 || { tail -20 $(V21_BUILD)/picture_routed.log; exit 1; }
v21-doc-picture: $(V21_BUILD)/routed.png
	convert $(V21_BUILD)/routed.png -resize 480x -colors 64 -strip PNG8:doc/images/routed_2.1.png

endif
