# Moissanite-HPD build and checks

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG      := signoff/moissanite_hpd.toml

.PHONY: all model-test cases bench mutants early ci signoff clean hsyn-rate
all: place

include flow/flow.mk

# Reference model and generated test streams
model-test:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Hyper-synthesis cycles per bank on the unit testbench
hsyn-rate:
	scripts/hsyn_rate.sh

# Specification checks on the RTL and testbench
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants,coverage --out build/signoff/mutants

# Constraints and taps on the placed database
early: $(FLOW_BUILD)/3_3_place.odb
	signoff run $(CONFIG) --early $(FLOW_BUILD)/3_3_place.odb --out build/signoff/early

# Continuous integration: model, bench, mutants, flow through placement, early sign-off, floorplan check
ci: model-test bench mutants hsyn-rate place early

# Whole sign-off run
signoff: place
	signoff run $(CONFIG) --out build/signoff/moissanite_hpd

clean:
	rm -rf build/flow build/signoff
