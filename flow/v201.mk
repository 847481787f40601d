# Release 2.0.1: release 2.1's bridge rule as a metal-only ECO of release 2.0's final database, on its spare cells

# Like flow/v2.mk, this file is skipped in the sub-makes that run release 1.x rules on another build.
ifndef V2_REUSE

V201_BUILD ?= build/v201
V201_SOURCE := $(V201_BUILD)/source
V201_PLATFORM := $(V2_PLATFORM)
V201_PATCH := eco/bridge_201.patch
V201_RTL := $(addprefix $(V201_SOURCE)/,$(shell cat $(V2_FILE_LIST) 2>/dev/null))
V201_NETLIST := $(V201_BUILD)/synth/dba_top.v
V201_FINAL := $(V201_BUILD)/10_eco
V201_SIGNOFF_JOBS ?= 4

# Release 1.x targets, run on the release 2.0.1 build
V201_MAKE := $(MAKE) --no-print-directory V2_REUSE=1 FLOW_BUILD=$(V201_BUILD) FLOW_FINAL=$(V201_FINAL) FLOW_PLATFORM=$(V201_PLATFORM) \
	SCAN_CHAINS=$(V2_BUILD)/scan_chains.txt CHECKS_BUILD=$(V201_BUILD)/checks

# A stage script of release 2.0.1: $(call v201_stage,SCRIPT)
v201_stage = FLOW_BUILD=$(V201_BUILD) FLOW_PLATFORM=$(V201_PLATFORM) $(call lay_out,$(1))

.PHONY: v201-source v201-bench v201-bench-four-state v201-synth

# Copy the sources, apply the bench patch as release 2.0 does and then the bridge patch, and describe the copy
# with release 2.0's file list
$(V201_BUILD)/source.sum: FORCE
	$(call checksum,source,eco/bench.patch $(V201_PATCH) flow/v2/source.py $(V2_COPIED))
$(V201_BUILD)/design.json: $(V201_BUILD)/source.sum
	rm -rf $(V201_SOURCE)
	mkdir -p $(V201_SOURCE)
	cp -r rtl tb model tests sim design.json $(V201_SOURCE)/
	patch -p1 -s --no-backup-if-mismatch -d $(V201_SOURCE) < eco/bench.patch
	patch -p1 -s --no-backup-if-mismatch -d $(V201_SOURCE) < $(V201_PATCH)
	python3 flow/v2/source.py --source $(V201_SOURCE) --files $(V2_FILE_LIST) --config flow/v201.mk --out $@
v201-source: $(V201_BUILD)/design.json

# Release 2.0's model, cases and testbench on the patched copy, at 1.25 ns
v201-bench: $(V201_BUILD)/design.json
	cd $(V201_SOURCE) && python3 -m pytest -q model/test_model.py
	rm -rf $(V201_BUILD)/cases
	cp -r $(V201_SOURCE)/tests/cases $(V201_BUILD)/cases
	cd $(V201_SOURCE) && python3 model/gen_cases.py
	diff -r $(V201_BUILD)/cases $(V201_SOURCE)/tests/cases
	$(V201_SOURCE)/tb/run.sh

v201-bench-four-state: $(V201_BUILD)/design.json
	mkdir -p $(V201_SOURCE)/tools
	cp tools/simulate.sh $(V201_SOURCE)/tools/simulate.sh
	FOUR_STATE=1 $(V201_SOURCE)/tb/run.sh

# Synthesize the patched RTL with release 2.0's script, constraints and libraries: the netlist that the ECO's
# layout is proven equal to
$(V201_BUILD)/synth.sum: FORCE $(V201_BUILD)/design.json $(V201_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(V201_RTL),$(V201_RTL) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(V201_NETLIST): $(V201_BUILD)/synth.sum
	rm -rf $(V201_BUILD)/synth
	FLOW_TECH_LEF=$(V201_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(V201_BUILD)/synth,sdc/dba_func.sdc,$(V201_RTL)) \
		> $(V201_BUILD)/synth.log 2>&1 || { tail -20 $(V201_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(V201_BUILD)/synth.log)
v201-synth: $(V201_NETLIST)

# The ECO: the mapping's rewiring on release 2.0's final database, the changed nets routed again, and the timing of
# the result in both modes
.PHONY: v201-eco
$(V201_BUILD)/eco.sum: FORCE $(V2_FINAL).odb
	$(call checksum,eco,$(V2_FINAL).def flow/v201/mapping.tsv flow/v201/spare_eco.tcl flow/final_timing.tcl $(V2_COMMON) \
		flow/corners.tcl)
$(V201_FINAL).odb: $(V201_BUILD)/eco.sum
	ECO_START=$(V2_FINAL) ECO_MAPPING=flow/v201/mapping.tsv ECO_OUT=$(V201_FINAL) ECO_NET_PREFIX=eco201_ $(call v201_stage,flow/v201/spare_eco.tcl) > $(V201_FINAL).log 2>&1 \
		|| { tail -20 $(V201_FINAL).log; exit 1; }
	@grep -h "^spare_eco: \(cells\|changed\|setup\|[0-9]\+ \)\|check_drc" $(V201_FINAL).log
	for mode in func shift; do \
		FLOW_FINAL=$(V201_FINAL) FLOW_MODE=$$mode $(call v201_stage,flow/final_timing.tcl) > $(V201_FINAL)_$$mode.log 2>&1 \
			|| { tail -20 $(V201_FINAL)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(V201_FINAL)_$$mode.log; \
	done
v201-eco: $(V201_FINAL).odb

# GDS and hand-off views, by the release 1.x rules on the release 2.0.1 database
.PHONY: v201-gds v201-views v201-views-commit v201-gds-changes v201-gds-changes-bad v201-footprint v201-checks
v201-gds: $(V201_FINAL).odb
	$(V201_MAKE) gds
v201-views: $(V201_FINAL).odb
	$(V201_MAKE) views

# Copy the views of release 2.0.1 into views/2.0.1
v201-views-commit: v201-views
	mkdir -p views/2.0.1
	for file in $(VIEW_FILES); do cp $(V201_BUILD)/views/$$file views/2.0.1/$$file; done

# The GDS layers that differ from release 2.0's, none of which may be a base layer
v201-gds-changes: v201-gds
	$(MAKE) --no-print-directory v2-gds
	$(PYTHON_EXE) checks/v201/gds_changes.py --start $(V2_BUILD)/dba_top.gds --gds $(V201_BUILD)/dba_top.gds --tech $(KLAYOUT_TECH) \
		| tee $(V201_BUILD)/gds_changes.log; test $${PIPESTATUS[0]} -eq 0

# The same check on a copy with one cell moved by a placement site, which must fail
v201-gds-changes-bad: v201-gds
	mkdir -p $(V201_BUILD)/faults
	$(PYTHON_EXE) checks/v201/gds_changes.py --start $(V2_BUILD)/dba_top.gds --gds $(V201_BUILD)/dba_top.gds --tech $(KLAYOUT_TECH) \
		--plant-move DFFHQNx1_ASAP7_75t_R --copy $(V201_BUILD)/faults/dba_top_moved.gds > $(V201_BUILD)/faults/gds_changes.log 2>&1; test $$? -eq 1
	grep -h "BASE\|FAIL" $(V201_BUILD)/faults/gds_changes.log
	grep -q "^gds_changes: FAIL a base layer differs" $(V201_BUILD)/faults/gds_changes.log
	@echo "v201-gds-changes-bad: PASS, the copy with a moved cell failed"

# Release 2.0's footprint: outline, every pin and the M7 supply shapes of the abstract, and the check on a copy with one
# pin moved, which must fail
v201-footprint: v201-views
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V201_BUILD)/views/dba_top.lef
	mkdir -p $(V201_BUILD)/faults
	python3 checks/v21/footprint_check.py --reference views/2.0/dba_top.lef --lef $(V201_BUILD)/views/dba_top.lef \
		--plant-move 'ahb_haddr[0]' --copy $(V201_BUILD)/faults/dba_top_moved.lef > $(V201_BUILD)/faults/footprint.log 2>&1; \
		test $$? -eq 1
	grep -q "^footprint: FAIL 1 differences" $(V201_BUILD)/faults/footprint.log
	@echo "v201-footprint: the copy with a moved pin failed"

# The project's own checks of the release 2.0.1 layout: every part runs, and the target fails if any of them does
v201-checks: $(V201_FINAL).odb
	status=0; \
	$(V201_MAKE) views || status=1; \
	python3 checks/vt_share.py --settings $(V2_SETTINGS) --def $(V201_FINAL).def --lef $(V2_CHECK_LEFS) || status=1; \
	$(V201_MAKE) port-clock || status=1; \
	$(V201_MAKE) gate-checks GATE_NETLIST=$(V201_FINAL).v || status=1; \
	$(V201_MAKE) handoff-sdc-bad || status=1; \
	$(V201_MAKE) handoff-compare || status=1; \
	$(MAKE) --no-print-directory v201-gds-changes || status=1; \
	$(MAKE) --no-print-directory v201-gds-changes-bad || status=1; \
	$(MAKE) --no-print-directory v201-footprint || status=1; \
	exit $$status

# Release 2.0.1's directed bridge testbench, and release 2.1's testbench unchanged on release 2.0.1's bridge, which must
# fail only in the checks whose rule is release 2.1's view or its token timing
.PHONY: v201-bridge v201-bridge-short v201-bridge-v21-bench v201-ratio
v201-bridge: $(V201_BUILD)/design.json
	tests/v201/bridge/run.sh
	FOUR_STATE=1 tests/v201/bridge/run.sh
	mkdir -p build/bridge-bench-201
	SHORT=1 BRIDGE=v20 tests/v201/bridge/run.sh > build/bridge-bench-201/v20.log 2>&1; test $$? -ne 0
	grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" build/bridge-bench-201/v20.log
	@echo "v201-bridge: release 2.0's bridge failed release 2.0.1's testbench"

v201-bridge-short: $(V201_BUILD)/design.json
	SHORT=1 tests/v201/bridge/run.sh

# Service from the second fabric edge after a core reset, the first edge's outcome and the fast-fabric window; release 2.0
# must fail it, and release 2.1, which refuses on the first edge, must pass
.PHONY: v201-first-edge v201-first-edge-short
v201-first-edge: $(V201_BUILD)/design.json
	tests/v201/first_edge/run.sh
	FOUR_STATE=1 tests/v201/first_edge/run.sh
	mkdir -p build/first-edge
	SHORT=1 BRIDGE=v20 tests/v201/first_edge/run.sh > build/first-edge/v20.log 2>&1; test $$? -ne 0
	grep -E "^0 passed, [1-9][0-9]* failed$$" build/first-edge/v20.log
	SHORT=1 BRIDGE=v21 tests/v201/first_edge/run.sh > build/first-edge/v21.log 2>&1
	grep -E "^[0-9]+ passed, 0 failed$$" build/first-edge/v21.log
	@echo "v201-first-edge: release 2.0 failed the first-edge testbench, and release 2.1 passed it"

v201-first-edge-short: $(V201_BUILD)/design.json
	SHORT=1 tests/v201/first_edge/run.sh

v201-bridge-v21-bench: $(V201_BUILD)/design.json
	mkdir -p build/bridge-bench
	BRIDGE=v201 tests/v21/bridge/run.sh > build/bridge-bench/v201.log 2>&1; test $$? -ne 0
	tail -1 build/bridge-bench/v201.log
	cat build/bridge-bench/logs/v201-verilator-full/*.log | grep "^failed check" | sort | uniq -c
	test -n "$$(cat build/bridge-bench/logs/v201-verilator-full/*.log | grep '^failed check')"
	! cat build/bridge-bench/logs/v201-verilator-full/*.log | grep "^failed check" | grep -v -E "^failed check (refused|refused_while_waiting|taken|after_reset|served): "
	! grep -l "^failed check served: " build/bridge-bench/logs/v201-verilator-full/*.log | grep -v -- "-1.111-1.5.log$$"
	@echo "v201-bridge-v21-bench: release 2.1's testbench failed release 2.0.1's bridge only in refused, refused_while_waiting, taken, after_reset and, at 1.111 ns against 1.5 ns, served"

# The locked testbench's core_reset and fabric_reset runs over clock pairs and release phases on release 2.0.1's RTL
v201-ratio:
	python3 tests/v21/ratio/ratio.py --release 2.0.1

# Release 2.0.1 to GDS and views, its testbenches, its own checks, and its sign-off run
.PHONY: signoff-v201
signoff-v201:
	status=0; \
	$(MAKE) --no-print-directory v201-bench || status=1; \
	$(MAKE) --no-print-directory v201-bench-four-state || status=1; \
	$(MAKE) --no-print-directory v201-checks || status=1; \
	$(MAKE) --no-print-directory v201-synth || status=1; \
	signoff run signoff/dba2_eco.toml -j $(V201_SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(V201_BUILD)/signoff.log 2>&1 || status=1; \
	tail -45 $(V201_BUILD)/signoff.log; \
	exit $$status

# Release 2.0.1's regressions that judge no sign-off figure: its bridge testbench, release 2.1's on it, the first-edge
# testbench and the clock-ratio run, run for release 2.0.1 alone and recorded by commit
.PHONY: v201-regressions
v201-regressions:
	status=0; \
	$(MAKE) --no-print-directory v201-bridge || status=1; \
	$(MAKE) --no-print-directory v201-bridge-v21-bench || status=1; \
	$(MAKE) --no-print-directory v201-first-edge || status=1; \
	$(MAKE) --no-print-directory v201-ratio || status=1; \
	exit $$status

# Release 2.0 and then release 2.0.1, which starts from release 2.0's final database; make signoff runs the two beside
# release 2.1
.PHONY: signoff-v2-v201
signoff-v2-v201:
	status=0; \
	$(MAKE) --no-print-directory signoff-v2 || status=1; \
	$(MAKE) --no-print-directory signoff-v201 || status=1; \
	exit $$status

# Clock arrival at the sinks of the four leaves whose sinks change, on release 2.0's layout and on release 2.0.1's
V201_LEAVES := clknet_leaf_2_fabric_clk clknet_leaf_4_fabric_clk clknet_leaf_163_core_clk clknet_leaf_189_core_clk
.PHONY: v201-leaf-clock
v201-leaf-clock: $(V201_FINAL).odb
	status=0; \
	for corner in SS FF; do \
		for release in v2 v201; do \
			CHECK_DEF=build/$$release/10_eco.def CHECK_SPEF=build/$$release/10_eco.spef CHECK_CORNER=$$corner CHECK_NETS='$(V201_LEAVES)' \
				$(call v201_stage,checks/v201/leaf_clock.tcl) > $(V201_BUILD)/leaf_clock_$${release}_$$corner.log 2>&1 || status=1; \
			echo "release $$release:"; grep -h "^leaf_clock:" $(V201_BUILD)/leaf_clock_$${release}_$$corner.log; \
		done; \
	done; \
	exit $$status

# Picture of the change for the README, committed with this rule as its generator: the nets that the ECO routed again
# over the bridge's cells and the spare cells on those nets, down to the die's south edge, over the 14 spare clusters used
.PHONY: v201-doc-picture
V201_PICTURE_NETS = $(shell sed -n 's/^spare_eco: [0-9]* nets to route again .* new.: //p' $(V201_FINAL).log)
$(V201_BUILD)/change.png: $(V201_FINAL).odb flow/v201/picture.tcl
	test -n "$(V201_PICTURE_NETS)"
	PICTURE_DEF=$(V201_FINAL).def PICTURE_PNG=$@ PICTURE_AREA='5 -2.5 112 62' PICTURE_RESOLUTION=0.1 PICTURE_NETS='$(V201_PICTURE_NETS)' \
		FLOW_BUILD=$(V201_BUILD) FLOW_PLATFORM=$(V201_PLATFORM) $(call draw,flow/v201/picture.tcl) > $(V201_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(V201_BUILD)/picture.log; exit 1; }
v201-doc-picture: $(V201_BUILD)/change.png
	convert $(V201_BUILD)/change.png -resize 640x -colors 64 -strip PNG8:doc/images/change_2.0.1.png

endif
