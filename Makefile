# Moissanite-HPD build and checks

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG      := signoff/moissanite_hpd.toml
# Cores for each whole sign-off run (signoff's own default when empty), so that A0's and B0's runs can share the
# machine
SIGNOFF_JOBS ?=
SIGNOFF_J    = $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

.PHONY: all model-test cases bench mutants reset-skew early ci signoff signoff-run clean hsyn-rate hsyn-lanes placed-checks
all: place

include flow/flow.mk
include eco/b0.mk

# Reference model and generated test streams
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Hyper-synthesis cycles per bank on the unit testbench
hsyn-rate:
	scripts/hsyn_rate.sh

# Cycles per bank derived for other lane counts
hsyn-lanes:
	scripts/hsyn_lanes.py

# Specification checks on the RTL and testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants,coverage --out build/signoff/mutants

# Fabric resets with modelled reset path delays, outside the sign-off bench, which takes no model bound inside the
# design
reset-skew:
	scripts/reset_skew.sh --build build/reset_skew

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_3_place.odb --out build/signoff/early

# Scan chains and the four-state reset check on the stitched placement. The reset check's listed misses
# (RESET_LISTED_MISSES, in flow/flow.mk) are reported as FAIL and stay open; any other unknown output fails.
placed-checks: check-scan
	python3 scripts/check_reset_x.py --odb $(FLOW_BUILD)/3_4_scan.odb --work $(FLOW_BUILD)/reset_check_place \
	  --threads $(FLOW_THREADS) $(RESET_LISTED_MISSES)

# Continuous integration: model, bench, mutants and coverage, reset path delays, flow through placement, early
# sign-off, floorplan, scan and reset checks, and the clock report's listed-miss comparison on its cases. The parts
# share no output, so make -j runs them side by side.
ci: model-test bench mutants reset-skew hsyn-rate place early placed-checks clock-misses-test

# Whole sign-off runs on A0's routed layout and streamed GDS and on B0's last round, with the project's own checks,
# their self-test, the pictures and both levels' views. Every part is made even when another fails (make
# --keep-going), so that a failing own check does not hold back the sign-off runs; the target fails at the end if
# any part failed. The parts run one at a time, in this order: B0's first round reads A0's sign-off run, and the
# two runs and B0's round each need most of the machine's memory.
SIGNOFF_PARTS := gds pictures views own-checks selftest signoff-run b0-signoff-run b0-views

signoff:
	$(MAKE) --keep-going -j1 $(SIGNOFF_PARTS)

signoff-run: gds
	signoff run $(CONFIG) $(SIGNOFF_J) --record --out build/signoff/moissanite_hpd

clean:
	rm -rf build/flow build/signoff
