# Gate-level checks of the placed or final netlist

FLOW_BUILD ?= build/flow
GATE_NETLIST ?= $(FLOW_BUILD)/5_place.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECKS_BUILD := build/checks

.PHONY: gate-checks scan-shift reset-unknowns gate-checks-bad

gate-checks: scan-shift reset-unknowns

# Shift through every chain in test mode
scan-shift:
	python3 checks/scan_shift.py $(GATE_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECKS_BUILD)/scan_shift

# Reset from an unknown start in functional mode
reset-unknowns:
	python3 checks/reset_unknowns.py $(GATE_NETLIST) --work $(CHECKS_BUILD)/reset_unknowns

# Run a check on one faulty copy, which must exit non-zero and print the expected failure
define expect_failure
	@echo "gate-checks-bad: $(1) on $(2)"
	@python3 checks/$(1).py $(CHECKS_BUILD)/bad/$(2).v --work $(CHECKS_BUILD)/bad/$(2) $(4) > $(CHECKS_BUILD)/bad/$(2).log 2>&1; \
	status=$$?; \
	grep -E '$(3)' $(CHECKS_BUILD)/bad/$(2).log || { echo "gate-checks-bad: FAIL, $(1) did not report the fault of $(2)"; exit 1; }; \
	test $$status -ne 0 || { echo "gate-checks-bad: FAIL, $(1) exited 0 on $(2)"; exit 1; }
endef

# Each check must fail on a netlist copy with one fault
gate-checks-bad:
	python3 checks/netlist_mutants.py $(GATE_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/bad
	$(call expect_failure,scan_shift,cut_chain,^scan_shift: +3 .*FAIL,--chains $(SCAN_CHAINS))
	$(call expect_failure,scan_shift,swapped_inputs,^scan_shift: +4 .*carries scan_in\[9\],--chains $(SCAN_CHAINS))
	$(call expect_failure,reset_unknowns,no_reset,^reset_unknowns: map0_last .*FAIL,)
	@echo "gate-checks-bad: PASS, each faulty copy failed its check"
