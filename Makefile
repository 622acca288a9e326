.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF_CONFIG := signoff/lambro_ce.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j 8

.PHONY: ci model-test bench function early reset-check check-scan check-scan-fault synthesis-repeat

# VERIFICATION
model-test:
	python3 -m pytest -q model

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/function

reset-check:
	scripts/reset_x_check.sh

early: $(BUILD)/5_1_place_global.odb
	$(SIGNOFF) --early $(BUILD)/5_1_place_global.odb --out build/signoff/early

# SYNTHESIS REPEAT CHECK
# Synthesis again from a copy of the checkout at a path of another length must give the same netlist.
synthesis-repeat: $(BUILD)/1_synth.v
	scripts/synthesis_repeat.sh $(BUILD)/1_synth.v

# SCAN SHIFT CHECK
check-scan: $(BUILD)/$(CHECK_STAGE).odb
	scripts/scan_shift_check.sh $(BUILD)/$(CHECK_STAGE).odb

# The check must fail on a copy with a cut chain, a bypassed flop and two swapped flops, and name each chain.
check-scan-fault: $(BUILD)/$(CHECK_STAGE).odb
	scripts/scan_shift_check.sh --fault $(BUILD)/$(CHECK_STAGE).odb

# CONTINUOUS INTEGRATION
# The flow goes as far as global placement, where the early sign-off and the floorplan check read it.
ci:
	$(MAKE) model-test
	$(MAKE) function
	$(MAKE) reset-check
	$(MAKE) place-global
	$(MAKE) synthesis-repeat
	$(MAKE) early
	$(MAKE) check-floorplan CHECK_STAGE=5_1_place_global
	$(MAKE) check-floorplan-fault CHECK_STAGE=5_1_place_global
	$(MAKE) check-scan CHECK_STAGE=5_1_place_global
	$(MAKE) check-scan-fault CHECK_STAGE=5_1_place_global
	@echo "ci: 10 passed, 0 failed"
