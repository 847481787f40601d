# Aragats-DBA flow

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_PLATFORM := $(FLOW_BUILD)/platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FLOW_HOME FLOW_BUILD FLOW_PLATFORM

SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/dba_top.v
LAYOUT_LEFS := $(FLOW_PLATFORM)/asap7_tech_m7.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STAGE_COMMON := flow/settings.tcl flow/libraries.tcl sdc/dba_func.sdc sdc/dba_ports.sdc tools/tools.mk
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
CHECK_LEFS := $(LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GDS := $(FLOW_BUILD)/dba_top.gds
VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := SS TT FF
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

# The database that the GDS, the views and the sign-off read
FLOW_FINAL := $(FLOW_BUILD)/9_eco
export FLOW_FINAL

# A stage is redone only when the checksum of its inputs and command changes, so each
# checksum is taken after the stage before it has been brought up to date.
define checksum
	@mkdir -p $(dir $@)
	@{ echo '$(TOOL_VERSIONS) $(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place cts groute route eco gds views picture ci-flow FORCE
FORCE:

synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/3_scan.odb
place: $(FLOW_BUILD)/5_place.odb
cts: $(FLOW_BUILD)/6_cts.odb
groute: $(FLOW_BUILD)/7_groute.odb
route: $(FLOW_BUILD)/8_route.odb
eco: $(FLOW_BUILD)/9_eco.odb
picture: $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/routed.png

# Technology with the stack cut to M7
$(FLOW_BUILD)/platform.sum: FORCE
	$(call checksum,platform,flow/tech/reduce_stack.py)
$(FLOW_PLATFORM)/asap7_tech_m7.lef: $(FLOW_BUILD)/platform.sum
	python3 flow/tech/reduce_stack.py --out $(FLOW_PLATFORM)

# Synthesis
$(FLOW_BUILD)/synth.sum: FORCE $(FLOW_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(RTL_FILES),$(RTL_FILES) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(NETLIST): $(FLOW_BUILD)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files"; exit 1; }
	rm -rf $(SYNTH_DIR)
	FLOW_TECH_LEF=$(FLOW_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(SYNTH_DIR),sdc/dba_func.sdc,$(RTL_FILES)) > $(FLOW_BUILD)/synth.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(FLOW_BUILD)/synth.log)

# Floorplan, macros and pins
$(FLOW_BUILD)/floorplan.sum: FORCE $(NETLIST)
	$(call checksum,floorplan,$(NETLIST) $(STAGE_COMMON) flow/floorplan.py flow/pins.py flow/flow_settings.py flow/floorplan.tcl $(LAYOUT_LEFS))
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.sum
	mkdir -p $(FLOW_BUILD)/floorplan
	python3 flow/floorplan.py --settings flow/settings.tcl --netlist $(NETLIST) --lef $(wordlist 2,5,$(LAYOUT_LEFS)) --out $(FLOW_BUILD)/floorplan
	python3 flow/pins.py --settings flow/settings.tcl --plan $(FLOW_BUILD)/floorplan/plan.json --netlist $(NETLIST) --out $(FLOW_BUILD)/floorplan
	FLOW_NETLIST=$(NETLIST) $(call lay_out,flow/floorplan.tcl) > $(FLOW_BUILD)/1_floorplan.log 2>&1 || { tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1; }

# Taps and power grid
$(FLOW_BUILD)/grid.sum: FORCE $(FLOW_BUILD)/1_floorplan.odb
	$(call checksum,grid,$(FLOW_BUILD)/1_floorplan.def flow/settings.tcl flow/grid.tcl)
$(FLOW_BUILD)/2_grid.odb: $(FLOW_BUILD)/grid.sum
	$(call lay_out,flow/grid.tcl) > $(FLOW_BUILD)/2_grid.log 2>&1 || { tail -20 $(FLOW_BUILD)/2_grid.log; exit 1; }
	@grep -h "WARNING" $(FLOW_BUILD)/2_grid.log || true

# Scan flop swap
$(FLOW_BUILD)/scan.sum: FORCE $(FLOW_BUILD)/2_grid.odb
	$(call checksum,scan,$(FLOW_BUILD)/2_grid.def flow/scan_swap.tcl)
$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/scan.sum
	$(call lay_out,flow/scan_swap.tcl) > $(FLOW_BUILD)/3_scan.log 2>&1 || { tail -20 $(FLOW_BUILD)/3_scan.log; exit 1; }
	@grep -h "scan_swap:" $(FLOW_BUILD)/3_scan.log

# Global placement and scan stitching
$(FLOW_BUILD)/gplace.sum: FORCE $(FLOW_BUILD)/3_scan.odb
	$(call checksum,gplace,$(FLOW_BUILD)/3_scan.def $(STAGE_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/output_registers.tcl)
$(FLOW_BUILD)/4_gplace.odb: $(FLOW_BUILD)/gplace.sum
	$(call lay_out,flow/global_place.tcl) > $(FLOW_BUILD)/4_gplace.log 2>&1 || { tail -20 $(FLOW_BUILD)/4_gplace.log; exit 1; }
	@grep -h "GPL-1019\|GPL-0106\|scan_stitch:.*other clock" $(FLOW_BUILD)/4_gplace.log

# Repair and detailed placement
$(FLOW_BUILD)/place.sum: FORCE $(FLOW_BUILD)/4_gplace.odb
	$(call checksum,place,$(FLOW_BUILD)/4_gplace.def $(STAGE_COMMON) flow/place.tcl flow/unit_timing.tcl)
$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/place.sum
	$(call lay_out,flow/place.tcl) > $(FLOW_BUILD)/5_place.log 2>&1 || { tail -20 $(FLOW_BUILD)/5_place.log; exit 1; }
	@grep -h "^worst slack\|^tns\|utilization" $(FLOW_BUILD)/5_place.log

# Clock tree and timing repair at both corners
$(FLOW_BUILD)/cts.sum: FORCE $(FLOW_BUILD)/5_place.odb
	$(call checksum,cts,$(FLOW_BUILD)/5_place.def $(STAGE_COMMON) flow/corners.tcl flow/cts.tcl flow/scan_enable_tree.tcl)
$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/cts.sum
	$(call lay_out,flow/cts.tcl) > $(FLOW_BUILD)/6_cts.log 2>&1 || { tail -20 $(FLOW_BUILD)/6_cts.log; exit 1; }
	@grep -h "^worst slack\|^tns\|^cts:.*tree\|Design area" $(FLOW_BUILD)/6_cts.log

# Global routing
$(FLOW_BUILD)/groute.sum: FORCE $(FLOW_BUILD)/6_cts.odb
	$(call checksum,groute,$(FLOW_BUILD)/6_cts.def $(STAGE_COMMON) flow/corners.tcl flow/global_route.tcl)
$(FLOW_BUILD)/7_groute.odb: $(FLOW_BUILD)/groute.sum
	$(call lay_out,flow/global_route.tcl) > $(FLOW_BUILD)/7_groute.log 2>&1 || { tail -20 $(FLOW_BUILD)/7_groute.log; exit 1; }
	@grep -h "^worst slack\|^tns\|overflow" $(FLOW_BUILD)/7_groute.log

# Detailed routing and fill, only after a global route with no overflow and setup within the floor
$(FLOW_BUILD)/route.sum: FORCE $(FLOW_BUILD)/7_groute.odb
	$(call checksum,route,$(FLOW_BUILD)/7_groute.def $(FLOW_BUILD)/7_groute.guide $(STAGE_COMMON) flow/corners.tcl flow/route.tcl flow/route_gate.py)
$(FLOW_BUILD)/8_route.odb: $(FLOW_BUILD)/route.sum
	python3 flow/route_gate.py --settings flow/settings.tcl --log $(FLOW_BUILD)/7_groute.log
	$(call lay_out,flow/route.tcl) > $(FLOW_BUILD)/8_route.log 2>&1 || { tail -20 $(FLOW_BUILD)/8_route.log; exit 1; }
	@grep -h "^worst slack\|^tns\|check_drc\|filler instances\|Design area" $(FLOW_BUILD)/8_route.log

# Post-route ECO on the extracted wires, and the timing of its database in both modes
$(FLOW_BUILD)/eco.sum: FORCE $(FLOW_BUILD)/8_route.odb
	$(call checksum,eco $(hold_repair_options),$(FLOW_BUILD)/8_route.def $(STAGE_COMMON) sdc/dba_shift.sdc flow/corners.tcl flow/eco.tcl flow/final_timing.tcl)
$(FLOW_BUILD)/9_eco.odb: $(FLOW_BUILD)/eco.sum
	FLOW_HOLD_REPAIR_OPTIONS='$(hold_repair_options)' $(call lay_out,flow/eco.tcl) > $(FLOW_BUILD)/9_eco.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/9_eco.log; exit 1; }
	@grep -h "^eco:\|RSZ-00\(46\|32\)\|check_drc" $(FLOW_BUILD)/9_eco.log
	for mode in func shift; do \
		FLOW_MODE=$$mode $(call lay_out,flow/final_timing.tcl) > $(FLOW_BUILD)/9_eco_$$mode.log 2>&1 \
			|| { tail -20 $(FLOW_BUILD)/9_eco_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(FLOW_BUILD)/9_eco_$$mode.log; \
	done

# GDS from the routed DEF and the kit's cell layouts; the SRAM macros have no layout and stay black boxes
$(FLOW_BUILD)/gds.sum: FORCE $(FLOW_FINAL).odb
	$(call checksum,gds,$(FLOW_FINAL).def flow/gds_merge.py $(LAYOUT_LEFS) $(CELL_GDS) $(KLAYOUT_TECH))
$(GDS): $(FLOW_BUILD)/gds.sum
	$(PYTHON_EXE) flow/gds_merge.py --def $(FLOW_FINAL).def --top dba_top --tech $(KLAYOUT_TECH) --lef $(LAYOUT_LEFS) \
		--cells $(CELL_GDS) --black-boxes 'fake(ram|regfile)_.*' --out $@ > $(FLOW_BUILD)/9_gds.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/9_gds.log; exit 1; }
	@grep -h "^gds_merge: \(black\|wrote\)" $(FLOW_BUILD)/9_gds.log

# The GDS, and the check that it holds nothing above M7
gds: $(GDS)
	$(PYTHON_EXE) checks/gds_layers.py --gds $(GDS) --tech $(KLAYOUT_TECH) > $(FLOW_BUILD)/gds_layers.log 2>&1; \
		status=$$?; grep -h "PASS\|FAIL\|above" $(FLOW_BUILD)/gds_layers.log; exit $$status

# The abstract's check that it names nothing above M7 and carries the supply pins on M7
.PHONY: lef-layers
lef-layers: $(VIEWS)/dba_top.lef
	$(PYTHON_EXE) checks/lef_layers.py --lef $(VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(FLOW_PLATFORM)/asap7_tech_m7.lef \
		> $(FLOW_BUILD)/lef_layers.log 2>&1; status=$$?; grep -h "PASS\|FAIL\|above\|on M7" $(FLOW_BUILD)/lef_layers.log; exit $$status

# SLVT share and utilization of the final layout
.PHONY: vt-share
vt-share: $(FLOW_FINAL).odb
	python3 checks/vt_share.py --settings flow/settings.tcl --def $(FLOW_FINAL).def --lef $(CHECK_LEFS)

# Clock skew and insertion at the port registers of the final layout, one session a corner
.PHONY: port-clock
port-clock: $(FLOW_FINAL).odb
	status=0; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_DEF=$(FLOW_FINAL).def CHECK_SPEF=$(FLOW_FINAL).spef CHECK_CORNER=$$corner \
			$(call lay_out,checks/port_clock.tcl) > $(FLOW_BUILD)/port_clock_$$corner.log 2>&1 || status=1; \
		grep -h "^port_clock:" $(FLOW_BUILD)/port_clock_$$corner.log; \
	done; \
	exit $$status

# The checks of the final layout, each seen to fail on a copy with a planted fault
.PHONY: check-faults
check-faults: $(GDS) $(VIEWS)/dba_top.lef
	mkdir -p $(FLOW_BUILD)/faults
	$(PYTHON_EXE) checks/gds_layers.py --gds $(GDS) --tech $(KLAYOUT_TECH) --plant M8 --copy $(FLOW_BUILD)/faults/dba_top_m8.gds \
		> $(FLOW_BUILD)/faults/gds_layers.log 2>&1; test $$? -eq 1
	grep -h "wrote\|FAIL" $(FLOW_BUILD)/faults/gds_layers.log
	grep -q "^gds_layers: FAIL 1 shapes above M7" $(FLOW_BUILD)/faults/gds_layers.log
	$(PYTHON_EXE) checks/lef_layers.py --lef $(VIEWS)/dba_top.lef --tech $(KLAYOUT_TECH) --tech-lef $(FLOW_PLATFORM)/asap7_tech_m7.lef \
		--plant M8 --copy $(FLOW_BUILD)/faults/dba_top_m8.lef > $(FLOW_BUILD)/faults/lef_layers.log 2>&1; test $$? -eq 1
	grep -h "wrote\|names M8\|FAIL" $(FLOW_BUILD)/faults/lef_layers.log
	grep -q "^lef_layers: FAIL 1 layer statements above M7" $(FLOW_BUILD)/faults/lef_layers.log
	python3 checks/vt_share.py --settings flow/settings.tcl --def $(FLOW_FINAL).def --lef $(CHECK_LEFS) \
		--plant-slvt 0.4 --copy $(FLOW_BUILD)/faults/slvt.def > $(FLOW_BUILD)/faults/vt_share.log 2>&1; test $$? -eq 1
	grep -h "wrote\|FAIL" $(FLOW_BUILD)/faults/vt_share.log
	grep -q "^vt_share: FAIL SLVT share" $(FLOW_BUILD)/faults/vt_share.log
	sed 's|^\(Total .*%\) *0 / *0 / *0$$|\1  3 /  0 /  3|' $(FLOW_BUILD)/7_groute.log > $(FLOW_BUILD)/faults/7_groute_overflow.log
	python3 flow/route_gate.py --settings flow/settings.tcl --log $(FLOW_BUILD)/faults/7_groute_overflow.log \
		> $(FLOW_BUILD)/faults/route_gate.log 2>&1; test $$? -eq 1
	sed 's/^set die_height .*/set die_height 270.0/' flow/settings.tcl > $(FLOW_BUILD)/faults/settings_short_die.tcl
	python3 flow/floorplan.py --settings $(FLOW_BUILD)/faults/settings_short_die.tcl --netlist $(NETLIST) --lef $(wordlist 2,5,$(LAYOUT_LEFS)) \
		--out $(FLOW_BUILD)/faults/floorplan > $(FLOW_BUILD)/faults/floorplan.log 2>&1; test $$? -eq 1
	grep -h "FAIL" $(FLOW_BUILD)/faults/floorplan.log
	grep -q "^floorplan: FAIL utilization" $(FLOW_BUILD)/faults/floorplan.log
	grep -h "overflow\|FAIL" $(FLOW_BUILD)/faults/route_gate.log
	grep -q "^route_gate: FAIL the global route overflows" $(FLOW_BUILD)/faults/route_gate.log
	CHECK_PLANT_DELAYS=4 CHECK_DEF=$(FLOW_FINAL).def CHECK_SPEF=$(FLOW_FINAL).spef CHECK_CORNER=SS \
		$(call lay_out,checks/port_clock.tcl) > $(FLOW_BUILD)/faults/port_clock.log 2>&1; test $$? -eq 1
	grep -h "planted\|outside: FAIL" $(FLOW_BUILD)/faults/port_clock.log
	grep -q "^port_clock: core_clk .* 1 outside: FAIL" $(FLOW_BUILD)/faults/port_clock.log

# The project's own checks of the final layout, ahead of its sign-off run
# Every part runs, and the target fails if any of them does.
.PHONY: release-checks
release-checks: $(GDS)
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory vt-share || status=1; \
	$(MAKE) --no-print-directory port-clock || status=1; \
	$(MAKE) --no-print-directory gate-checks GATE_NETLIST=$(FLOW_FINAL).v || status=1; \
	$(MAKE) --no-print-directory check-faults || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-bad || status=1; \
	$(MAKE) --no-print-directory handoff-compare || status=1; \
	exit $$status

# Picture
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/5_place.odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/5_place.def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 $(call draw,flow/picture.tcl) > $(FLOW_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

$(FLOW_BUILD)/routed.png: $(FLOW_FINAL).odb flow/picture.tcl
	PICTURE_DEF=$(FLOW_FINAL).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.15 $(call draw,flow/picture.tcl) > $(FLOW_BUILD)/picture_routed.log 2>&1 \
		|| { tail -20 $(FLOW_BUILD)/picture_routed.log; exit 1; }

# Small pictures for the README, committed with this rule as their generator
.PHONY: doc-picture
doc-picture: $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/routed.png
	convert $(FLOW_BUILD)/placed.png -resize 480x -colors 64 -strip PNG8:doc/images/placed.png
	convert $(FLOW_BUILD)/routed.png -resize 480x -colors 64 -strip PNG8:doc/images/routed.png

# CI: the flow through placement, its checks, and equivalence with the RTL
ci-flow: $(FLOW_BUILD)/5_place.odb
	for mode in func shift grid; do \
		CHECK_MODE=$$mode CHECK_DATABASE=$(FLOW_BUILD)/5_place.odb $(call lay_out,checks/flow_check.tcl) > $(FLOW_BUILD)/flow_check_$$mode.log 2>&1; \
		status=$$?; grep -h "flow_check:" $(FLOW_BUILD)/flow_check_$$mode.log; test $$status -eq 0 || exit 1; \
	done
	python3 checks/floorplan_check.py --settings flow/settings.tcl --floorplan $(FLOW_BUILD)/3_scan.def --placed $(FLOW_BUILD)/5_place.def \
		--tech-lef $(FLOW_PLATFORM)/asap7_tech_m7.lef --lef $(wordlist 2,5,$(LAYOUT_LEFS))
	$(call prove_equal,$(FLOW_BUILD)/equivalence,$(FLOW_BUILD)/5_place.v,$(SYNTH_DIR)/stages,$(RTL_FILES))

# Early sign-off of the constraints and taps on the placed layout
.PHONY: early
early: $(FLOW_BUILD)/5_place.odb
	signoff run signoff/dba.toml --early $(FLOW_BUILD)/5_place.def

# Static drop estimate of the grid on the placed block, at default activity and without a clock tree
.PHONY: grid-drop
grid-drop: $(FLOW_BUILD)/5_place.odb
	$(call lay_out,flow/grid_drop.tcl) > $(FLOW_BUILD)/grid_drop.log 2>&1 || { tail -20 $(FLOW_BUILD)/grid_drop.log; exit 1; }
	@grep -h "Net  \|Worstcase IR drop\|Average IR drop\|Percentage" $(FLOW_BUILD)/grid_drop.log

include flow/views.mk
