# Aragats-DBA

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/patch.mk
include checks/checks.mk
include flow/v2.mk
include flow/v21.mk
include flow/v201.mk
include flow/v22.mk

SIGNOFF_CONFIG := signoff/dba.toml

.PHONY: help model-test reciprocal-check cases cases-check bench signoff-function ci

help:
	@echo "make ci               what CI runs: model, cases, sign-off function checks, flow through placement, early sign-off"
	@echo "make bench            every testbench run in Verilator"
	@echo "make place picture    the flow through detailed placement and its picture"
	@echo "make doc-picture      the README's small picture of the placed block"
	@echo "make cases            regenerate the directed cases from the reference model"
	@echo "make fabric-reset     the AHB port around a fabric reset, every release; fabric-reset-bad on RTL without the mend"
	@echo "make core-reset-access ONU_CONFIG accesses across a short core reset, releases 2.1, 2.2, 2.0.1; -bad without the token"
	@echo "make gate-reset        core resets with release 2.2's gates closed, both simulators; -bad its planted gates"
	@echo "make v22-mutants      release 2.2's surviving mutants: the S2 gate check and the equivalence runs"
	@echo "make close-bound      close to first structure with bursts drained ahead, every release; close-bound-bad its planted value"
	@echo "make gate-checks      scan shift through every chain and the reset check on the placed netlist"
	@echo "make patch-bench      release 1.1's model, cases and testbench on the patched RTL"
	@echo "make patch-layout     release 1.1's functional ECO on the release 1.0 database"
	@echo "make signoff          every release to GDS, their own checks and their sign-off runs"
	@echo "make v2-bench         release 2.0's model, cases and testbench on its RTL; v2-bench-four-state alike"
	@echo "make v2-unit          the descriptor store's unit testbench and its fault patches"
	@echo "make v2-hold          the close hold's length in releases 1.1 and 2.0 against the interface's bounds"
	@echo "make v2-synth         release 2.0's synthesis; v2-lanes gives its cells at two and three candidate lanes"
	@echo "make v2-eco           release 2.0's layout through the post-route ECO and its timing in both modes"
	@echo "make v2-checks        the project's own checks of release 2.0's final layout and views"
	@echo "make signoff-v2       release 2.0 to GDS and views, its own checks and its sign-off run"
	@echo "make v21-bench        release 2.0's model, cases and testbench at release 2.1's 1.111 ns; v21-bench-four-state alike"
	@echo "make v21-frame        release 2.1's frame timer at 900 MHz and its failing reset-value run; v21-frame-four-state alike"
	@echo "make v21-synth        release 2.0's RTL synthesized against the 900 MHz constraints"
	@echo "make v21-eco          release 2.1's layout through the post-route ECO and its timing in both modes"
	@echo "make v21-checks       the project's own checks of release 2.1's final layout and views"
	@echo "make v201-bench       release 2.0's model, cases and testbench on release 2.0.1's patched RTL; v201-bench-four-state alike"
	@echo "make v201-eco         release 2.0.1's metal-only ECO on release 2.0's final database, and its timing in both modes"
	@echo "make v201-bridge      release 2.0.1's bridge testbench in both simulators; v201-bridge-v21-bench runs release 2.1's on it"
	@echo "make v201-first-edge  release 2.0.1's service from the first fabric edge after a core reset, in both simulators"
	@echo "make v201-ratio       the locked testbench's reset runs over clock ratios on release 2.0.1's RTL"
	@echo "make v201-checks      the project's own checks of release 2.0.1's layout, GDS layers and footprint"
	@echo "make signoff-v201     release 2.0.1's benches, checks and sign-off run"

# Reference model and directed cases
model-test:
	python3 -m pytest -q model/test_model.py

reciprocal-check:
	python3 tests/check_reciprocal.py

cases:
	python3 model/gen_cases.py

# Regenerate the cases and fail if the committed ones differ
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	cp -r tests/cases build/cases-check/committed
	python3 model/gen_cases.py
	diff -r build/cases-check/committed tests/cases

# Testbench
bench:
	tb/run.sh

# Close to first structure with bursts drained ahead of the first placed one, on every release in both simulators,
# and the run with a planted expected value that must fail alone
.PHONY: close-bound close-bound-bad
close-bound:
	tests/close_bound/run.sh
	FOUR_STATE=1 tests/close_bound/run.sh
close-bound-bad:
	tests/close_bound/run.sh --bad

# The AHB port around a fabric reset on every release in both simulators, and the short set on release 2.2's RTL
# with the owed-ERROR mend taken out, which must fail
.PHONY: fabric-reset fabric-reset-short fabric-reset-bad
fabric-reset:
	RELEASE=all tests/fabric_reset/run.sh
	RELEASE=all FOUR_STATE=1 tests/fabric_reset/run.sh
fabric-reset-short:
	RELEASE=all SHORT=1 tests/fabric_reset/run.sh
fabric-reset-bad:
	rm -rf build/fabric-reset-bad
	mkdir -p build/fabric-reset-bad/tree
	cp -r rtl tb sim eco build/fabric-reset-bad/tree/
	patch -R -p1 -s --no-backup-if-mismatch -d build/fabric-reset-bad/tree < eco/owed_error.patch
	RELEASE=2.2 SHORT=1 RTL_ROOT=$(CURDIR)/build/fabric-reset-bad/tree tests/fabric_reset/run.sh > build/fabric-reset-bad/run.log 2>&1; \
		test $$? -ne 0
	grep -h "idle_okay" build/fabric-reset-bad/run.log | head -3
	@echo "fabric-reset-bad: PASS, the testbench fails on release 2.2's RTL without the mend"

# Release 2.2's two surviving control mutants of the sign-off's check: the S2 gate check that kills the one, and the
# port and drain comparison that finds the other equivalent, on the locked testbench's runs
.PHONY: v22-mutants
v22-mutants:
	tests/v22/mutants/run.sh

# Core resets with release 2.2's clock gates closed in both simulators, and each planted gate without its reset term,
# which must fail
.PHONY: gate-reset gate-reset-bad
gate-reset:
	tests/v22/gate_reset/run.sh
	FOUR_STATE=1 tests/v22/gate_reset/run.sh
gate-reset-bad:
	tests/v22/gate_reset/faults.sh

# ONU_CONFIG accesses across a short core reset on releases 2.1, 2.2 and 2.0.1 in both simulators, the short set for
# CI, and the short set on release 2.1's bridge without its reset token, which must fail
.PHONY: core-reset-access core-reset-access-short core-reset-access-bad
core-reset-access:
	for release in 2.1 2.2 2.0.1; do \
		RELEASE=$$release tests/core_reset_access/run.sh || exit 1; \
		RELEASE=$$release FOUR_STATE=1 tests/core_reset_access/run.sh || exit 1; \
	done
core-reset-access-short:
	for release in 2.1 2.2 2.0.1; do RELEASE=$$release SHORT=1 tests/core_reset_access/run.sh || exit 1; done
core-reset-access-bad:
	rm -rf build/core-reset-access-bad
	mkdir -p build/core-reset-access-bad/tree
	cp -r rtl tb sim eco build/core-reset-access-bad/tree/
	patch -p1 -s --no-backup-if-mismatch -d build/core-reset-access-bad/tree < tests/core_reset_access/no_reset_token.patch
	RELEASE=2.1 SHORT=1 RTL_ROOT=$(CURDIR)/build/core-reset-access-bad/tree tests/core_reset_access/run.sh \
		> build/core-reset-access-bad/run.log 2>&1; test $$? -ne 0
	grep "CORE RESET ACCESS FAIL" build/core-reset-access-bad/run.log | head -2
	@echo "core-reset-access-bad: PASS, the testbench fails on release 2.1's bridge without its reset token"

# Sign-off function checks: lock, design, bench, coverage and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci:
	checks/ci.sh
