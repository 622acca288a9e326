.DEFAULT_GOAL := place

include flow/flow.mk

SIGNOFF_CONFIG := signoff/lambro_ce.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j 8

.PHONY: ci model-test bench function early reset-check check-scan check-scan-fault check-spares-fault synthesis-repeat tie-loads tie-loads-fault timing-excerpt
.PHONY: power-by-unit clock-tree-power enable-slack kit-decks density fill-timing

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

# SPARES AND CLOCK RESERVE CHECKS
# The flow's spare and clock reserve checks must fail on a copy with a spare input taken off its tie
# and a reserve clock buffer's supply pin left open, and name each fault.
SPARES_STAGE ?= 6_cts

check-spares-fault: $(BUILD)/$(SPARES_STAGE).odb
	@mkdir -p $(BUILD)/spares_fault
	CHECK_STAGE=$(SPARES_STAGE) $(OPENROAD) tests/cases/spares_fault/plant.tcl > $(BUILD)/spares_fault/check.log 2>&1
	@while read -r pattern; do \
	  grep -e "$$pattern" $(BUILD)/spares_fault/check.log || { echo "not reported: $$pattern"; exit 1; }; \
	done < tests/cases/spares_fault/expected.txt
	@echo "the spare and clock reserve checks failed on the planted faults, as they must"

# SYNTHESIS REPEAT CHECK
# Synthesis again from a copy of the checkout at a path of another length must give the same netlist.
synthesis-repeat: $(BUILD)/1_synth.v
	scripts/synthesis_repeat.sh $(BUILD)/1_synth.v

# TIMING EXCERPTS
# The slowest data transitions and the worst setup path of each mode, on the hand-off parasitics.
timing-excerpt: $(BUILD)/final.odb $(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef
	VIEW_MODE=func $(OPENROAD) scripts/timing_excerpt.tcl > $(BUILD)/logs/timing_func.log
	VIEW_MODE=shift $(OPENROAD) scripts/timing_excerpt.tcl > $(BUILD)/logs/timing_shift.log

# POWER BREAKDOWN
# Sign-off's per-instance power by unit and cell kind, the clock network of the final database by
# size and level on the same run's activity, the slack at the D pins of free-running banks, and the
# slack at each clock gate's enable.
POWER_RUN ?= build/signoff/full

power-by-unit:
	python3 scripts/power_by_unit.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl

clock-tree-power: $(BUILD)/final.odb $(VIEWS)/lambro_ce_slow.spef
	TREE_ODB=$(BUILD)/final.odb TREE_SPEF=$(VIEWS)/lambro_ce_typical.spef \
	  TREE_ACTIVITY=$(POWER_RUN)/activity/activity.tcl TREE_REPORT=$(BUILD)/reports/clock_tree_power.txt \
	  $(OPENROAD) scripts/clock_tree_power.tcl > $(BUILD)/logs/clock_tree_power.log

enable-slack: $(BUILD)/final.odb $(VIEWS)/lambro_ce_slow.spef
	SLACK_REPORT=$(BUILD)/reports/enable_slack.tsv GATE_REPORT=$(BUILD)/reports/gate_enable_slack.tsv \
	  $(OPENROAD) scripts/enable_slack.tcl > $(BUILD)/logs/enable_slack.log

# KIT DECKS
# The kit's density rules and a stricter copy of its antenna deck on the final GDS, counted by rule.
kit-decks: $(BUILD)/final.gds
	scripts/kit_decks.sh $(BUILD)/final.gds $(BUILD)/kit_decks

# The density rules alone, on a copy of the GDS that carries the L as its boundary, each marker given
# to the block or, for a window lying mostly in the notch, to the chip. A marker of the block fails it.
density: $(BUILD)/final.gds
	DECK_NOTCH="$(NOTCH)" DECK_ONLY=density scripts/kit_decks.sh $(BUILD)/final.gds $(BUILD)/density

# TIMING WITH FILL
# The GDS's metal fill is extracted as grounded metal. Each mode and corner is timed in a session of
# its own, with the fill on late paths and without it on early ones, and again without fill on both.
FILL_TIMING := $(BUILD)/fill_timing

fill-timing: $(BUILD)/final.odb $(BUILD)/final.gds $(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef
	@mkdir -p $(FILL_TIMING)
	klayout -zz -rd gds=$(BUILD)/final.gds -rd top=lambro_ce -rd out_file=$(FILL_TIMING)/fill_shapes.txt -r scripts/fill_shapes.py
	FILL_SHAPES=$(FILL_TIMING)/fill_shapes.txt EXTRACT_STAGE=final EXTRACT_STEM=$(FILL_TIMING)/lambro_ce \
	  $(OPENROAD) flow/parasitics.tcl > $(FILL_TIMING)/extract.log 2>&1
	@for mode in func shift; do for corner in slow fast; do for spef in plain fill; do \
	  if [ $$spef = fill ]; then late=$(FILL_TIMING)/lambro_ce_$$corner.spef; else late=$(VIEWS)/lambro_ce_$$corner.spef; fi; \
	  FILL_MODE=$$mode FILL_CORNER=$$corner PLAIN_SPEF=$(VIEWS)/lambro_ce_$$corner.spef FILL_SPEF=$$late \
	    FILL_REPORT=$(FILL_TIMING)/$${mode}_$${corner}_$$spef.tsv $(OPENROAD) scripts/fill_timing.tcl \
	    > $(FILL_TIMING)/$${mode}_$${corner}_$$spef.log 2>&1 || { tail $(FILL_TIMING)/$${mode}_$${corner}_$$spef.log; exit 1; }; \
	  printf '%s\t%s\n' $$spef "$$(cat $(FILL_TIMING)/$${mode}_$${corner}_$$spef.tsv)"; \
	done; done; done | tee $(FILL_TIMING)/table.tsv

# TIE CELLS BY THE PINS THEY DRIVE
tie-loads: $(BUILD)/$(CHECK_STAGE).odb
	TIE_ODB=$(BUILD)/$(CHECK_STAGE).odb TIE_REPORT=$(BUILD)/reports/tie_loads.txt \
	  openroad -no_init -exit scripts/tie_loads.tcl

# The count must fail on a copy in which one tie cell drives nothing.
tie-loads-fault: $(BUILD)/$(CHECK_STAGE).odb
	@if TIE_FAULT=1 TIE_ODB=$(BUILD)/$(CHECK_STAGE).odb TIE_REPORT=$(BUILD)/reports/tie_loads_fault.txt \
	    openroad -no_init -exit scripts/tie_loads.tcl > $(BUILD)/logs/tie_loads_fault.log 2>&1; then \
	  echo "the tie count passed a tie cell that drives nothing"; exit 1; fi
	@grep "has no output net" $(BUILD)/logs/tie_loads_fault.log
	@echo "the tie count failed on the planted fault, as it must"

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
	$(MAKE) check-slew-report-fault
	@echo "ci: 11 passed, 0 failed"
