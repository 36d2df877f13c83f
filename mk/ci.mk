# Tests of the function, CI steps and the whole sign-off

SIGNOFF_CONFIG = signoff/bshe.toml
SIGNOFF_JOBS ?= 8
CI_STEPS ?= test-model signoff-function xprop floorplan-check signoff-early route-check equivalence

.PHONY: test test-model signoff-function signoff-early xprop ci route-check equivalence

# the README's test command
test: ci

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci_steps.sh

test-model:
	python3 -m pytest -q tests

# bench, coverage and mutants on the RTL, with the lock and design.json
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# constraints and taps on the placed design, in every mode and corner
signoff-early: $(FLOW_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/detail_place.def -j $(SIGNOFF_JOBS) --out build/signoff/early

# four-state simulation: no control output unknown after reset
xprop:
	$(XPROP_SIM) $(RTL_FILES) tests/xprop/bshe_xprop_tb.sv
	$(XPROP_SIM) $(RTL_FILES) tests/xprop/bshe_xprop_tb.sv $(XPROP_RANDOM)

# routed database: no router violation and no negative slack, unless signoff/pending lists it
route-check: $(FLOW_DIR)/final.odb
	python3 scripts/route_check.py --timing $(FLOW_DIR)/reports/eco_figures.txt \
		--route $(FLOW_DIR)/reports/eco_route.txt

# the last netlist of the flow proved equal to the RTL
equivalence: $(CHECK_DIR)/equivalence.pass
