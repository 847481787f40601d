# Release 1.1: functional ECO on the release 1.0 database

RELEASE_FINAL := build/flow/9_eco
PATCH_BUILD := build/patch
PATCH_SOURCE := $(PATCH_BUILD)/source
PATCH_FILES := eco/dba_place.patch eco/bench.patch
PATCH_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/* model/*.py tests/cases/*/* sim/models/*))
PATCH_RTL := $(patsubst rtl/%,$(PATCH_SOURCE)/rtl/%,$(sort $(wildcard rtl/*.sv)))
PATCH_NETLIST := $(PATCH_BUILD)/synth/dba_top.v
PATCH_FINAL := $(PATCH_BUILD)/10_patch
PATCH_SIGNOFF_ARGS ?=
PATCH_LIBERTY := $(foreach vt,LVT RVT,$(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PATCH_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# The release 1.0 targets, run on the patched database
PATCH_MAKE := $(MAKE) --no-print-directory FLOW_BUILD=$(PATCH_BUILD) FLOW_FINAL=$(PATCH_FINAL) FLOW_PLATFORM=$(PATCH_BUILD)/platform \
	SCAN_CHAINS=build/flow/scan_chains.txt

.PHONY: patch-source patch-bench patch-synth patch-layout patch-views patch-checks patch-views-commit

# Copy the sources, apply the patches, and point a design description at the copy
$(PATCH_BUILD)/source.sum: FORCE
	$(call checksum,source,$(PATCH_FILES) $(PATCH_COPIED))
$(PATCH_SOURCE)/design.json: $(PATCH_BUILD)/source.sum
	rm -rf $(PATCH_SOURCE)
	mkdir -p $(PATCH_SOURCE)
	cp -r rtl tb model tests sim design.json $(PATCH_SOURCE)/
	for file in $(PATCH_FILES); do patch -p1 -s --no-backup-if-mismatch -d $(PATCH_SOURCE) < $$file || exit 1; done
	sed -e 's#"\(rtl\|tb\|tests\|sim\)/#"$(PATCH_SOURCE)/\1/#' -e 's#"+test=cases #"+test=cases +case_root=$(PATCH_SOURCE)/tests/cases #' \
		$(PATCH_SOURCE)/design.json > $(PATCH_BUILD)/design.json
	! grep -q '"\(rtl\|tb\|tests\|sim\)/' $(PATCH_BUILD)/design.json
patch-source: $(PATCH_SOURCE)/design.json

# Model, cases and testbench of the copy, on the patched RTL
patch-bench: $(PATCH_SOURCE)/design.json
	cd $(PATCH_SOURCE) && python3 -m pytest -q model/test_model.py
	rm -rf $(PATCH_BUILD)/cases
	cp -r $(PATCH_SOURCE)/tests/cases $(PATCH_BUILD)/cases
	cd $(PATCH_SOURCE) && python3 model/gen_cases.py
	diff -r $(PATCH_BUILD)/cases $(PATCH_SOURCE)/tests/cases
	$(PATCH_SOURCE)/tb/run.sh

# Synthesize the patched RTL with the release settings
$(PATCH_BUILD)/synth.sum: FORCE $(PATCH_SOURCE)/design.json $(FLOW_PLATFORM)/asap7_tech_m7.lef
	$(call checksum,synth $(PATCH_RTL),$(PATCH_RTL) tools/synth.tcl sdc/dba_func.sdc sdc/dba_ports.sdc)
$(PATCH_NETLIST): $(PATCH_BUILD)/synth.sum
	rm -rf $(PATCH_BUILD)/synth
	FLOW_TECH_LEF=$(FLOW_PLATFORM)/asap7_tech_m7.lef $(call synthesize,$(PATCH_BUILD)/synth,sdc/dba_func.sdc,$(PATCH_RTL)) \
		> $(PATCH_BUILD)/synth.log 2>&1 || { tail -20 $(PATCH_BUILD)/synth.log; exit 1; }
	@$(call synthesis_summary,$(PATCH_BUILD)/synth.log)
patch-synth: $(PATCH_NETLIST)

# Compare the new netlist with the release database and find the rewiring
$(PATCH_BUILD)/patch.sum: FORCE $(PATCH_NETLIST) $(RELEASE_FINAL).odb
	$(call checksum,patch,$(PATCH_NETLIST) $(RELEASE_FINAL).v flow/eco_patch.py)
$(PATCH_BUILD)/patch/patch.tcl: $(PATCH_BUILD)/patch.sum
	python3 flow/eco_patch.py --start $(RELEASE_FINAL).v --new $(PATCH_NETLIST) --liberty $(PATCH_LIBERTY) --lef $(PATCH_MACRO_LEFS) \
		--out $(PATCH_BUILD)/patch > $(PATCH_BUILD)/patch.log 2>&1 || { tail -20 $(PATCH_BUILD)/patch.log; exit 1; }
	@grep -v "differs:" $(PATCH_BUILD)/patch.log

# Apply it to the release database, route the touched nets, and time both modes
$(PATCH_BUILD)/layout.sum: FORCE $(PATCH_BUILD)/patch/patch.tcl
	$(call checksum,layout,$(RELEASE_FINAL).def $(PATCH_BUILD)/patch/patch.tcl flow/functional_eco.tcl flow/final_timing.tcl \
		$(STAGE_COMMON) flow/corners.tcl)
$(PATCH_FINAL).odb: $(PATCH_BUILD)/layout.sum
	ECO_START=$(RELEASE_FINAL) ECO_BUILD=$(PATCH_BUILD) $(call lay_out,flow/functional_eco.tcl) > $(PATCH_FINAL).log 2>&1 \
		|| { tail -20 $(PATCH_FINAL).log; exit 1; }
	@grep -h "^eco_patch:\|check_drc" $(PATCH_FINAL).log
	for mode in func shift; do \
		FLOW_FINAL=$(PATCH_FINAL) FLOW_MODE=$$mode $(call lay_out,flow/final_timing.tcl) > $(PATCH_FINAL)_$$mode.log 2>&1 \
			|| { tail -20 $(PATCH_FINAL)_$$mode.log; exit 1; }; \
		grep -h "^final_timing:" $(PATCH_FINAL)_$$mode.log; \
	done
patch-layout: $(PATCH_FINAL).odb

# GDS and hand-off views of release 1.1
patch-views: $(PATCH_FINAL).odb
	$(PATCH_MAKE) views

# The project's own checks of the patched layout
patch-checks: $(PATCH_FINAL).odb
	status=0; \
	$(PATCH_MAKE) vt-share || status=1; \
	$(PATCH_MAKE) port-clock || status=1; \
	$(PATCH_MAKE) gate-checks GATE_NETLIST=$(PATCH_FINAL).v || status=1; \
	$(PATCH_MAKE) handoff-compare || status=1; \
	exit $$status

# Copy the views of release 1.1 into views/1.1
patch-views-commit: patch-views
	mkdir -p views/1.1
	for file in $(VIEW_FILES); do cp $(PATCH_BUILD)/views/$$file views/1.1/$$file; done

# Both releases to GDS, the project's own checks of each, and their sign-off runs side by side
# Each run takes three checks at a time, because one whole run at four took up to 25 GB, and two such
# runs side by side could exceed the machine's 47 GB. Every part runs, and the target fails if any of them does.
SIDE_BY_SIDE_JOBS ?= 3
.PHONY: signoff-1x
signoff-1x:
	status=0; \
	$(MAKE) --no-print-directory release-checks || status=1; \
	$(MAKE) --no-print-directory patch-bench || status=1; \
	$(MAKE) --no-print-directory patch-views || status=1; \
	$(MAKE) --no-print-directory patch-checks || status=1; \
	signoff run signoff/dba.toml -j $(SIDE_BY_SIDE_JOBS) $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff.log 2>&1 & release=$$!; \
	signoff run signoff/dba_eco.toml -j $(SIDE_BY_SIDE_JOBS) $(SIGNOFF_ARGS) $(PATCH_SIGNOFF_ARGS) > $(PATCH_BUILD)/signoff.log 2>&1 & patch=$$!; \
	wait $$release || status=1; \
	wait $$patch || status=1; \
	echo "signoff: release 1.0"; tail -40 $(FLOW_BUILD)/signoff.log; \
	echo "signoff: release 1.1"; tail -45 $(PATCH_BUILD)/signoff.log; \
	exit $$status
