BUILD ?= build/lambro_ce
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_STAGE ?= 5_place

export BUILD_DIR := $(BUILD)
export RTL_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit -threads 8
# The congestion map is read from the router's grid, which only the GUI's heat map exposes.
OPENROAD_OFFSCREEN := env QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads 8 flow/offscreen.tcl
YOSYS := yosys -q
TOOLS := $(shell yosys -V; openroad -version)
FLOW_COMMON := flow/settings.tcl flow/common.tcl
SDC := constraints/lambro_ce.sdc

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan pdn place-global place congestion check-floorplan check-floorplan-fault clean-flow FORCE
.PHONY: cts route-global route eco finish gds views signoff feed-points layout-picture

# CONTENT STAMPS
# A stamp holds the digests of a stage's inputs and is rewritten only when they change, so a stage
# reruns when the content of its inputs changes and not when a file is merely touched. The previous
# checkpoint is an order-only prerequisite of the stamp, which reads its digest once it is built.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(2); echo "$(TOOLS)"; echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage, keeps its log and appends its run time to the stage table.
define run_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects
	@echo "$(1) started"
	@/usr/bin/time -f "$(1)\t%e s\t%M kB" -a -o $(BUILD)/logs/times.tsv $(2) > $(BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/logs/$(1).log; exit 1; }
	@tail -1 $(BUILD)/logs/times.tsv
endef

# STAGES
$(BUILD)/stamps/1_synth: FORCE
	$(call stamp,$(YOSYS) $(RTL_FILES),flow/synth.tcl flow/settings.tcl $(RTL_FILES) $(FLOW_HOME)/scripts/abc_area.script)

$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth
	$(call run_stage,1_synth,$(YOSYS) -l $(BUILD)/logs/1_synth.yosys.log -c flow/synth.tcl)

$(BUILD)/stamps/2_floorplan: FORCE | $(BUILD)/1_synth.v
	$(call stamp,,$(BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/2_floorplan.odb: $(BUILD)/stamps/2_floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/stamps/3_scan: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,,$(BUILD)/2_floorplan.odb flow/scan.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/3_scan.odb: $(BUILD)/stamps/3_scan
	$(call run_stage,3_scan,$(OPENROAD) flow/scan.tcl)

$(BUILD)/stamps/4_pdn: FORCE | $(BUILD)/3_scan.odb
	$(call stamp,,$(BUILD)/3_scan.odb flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/4_pdn.odb: $(BUILD)/stamps/4_pdn
	$(call run_stage,4_pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/stamps/5_1_place_global: FORCE | $(BUILD)/4_pdn.odb
	$(call stamp,,$(BUILD)/4_pdn.odb flow/place_global.tcl flow/place_lanes.tcl flow/stitch_scan.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/5_1_place_global.odb: $(BUILD)/stamps/5_1_place_global
	$(call run_stage,5_1_place_global,$(OPENROAD) flow/place_global.tcl)

$(BUILD)/stamps/5_place: FORCE | $(BUILD)/5_1_place_global.odb
	$(call stamp,,$(BUILD)/5_1_place_global.odb flow/place_detail.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/5_place.odb: $(BUILD)/stamps/5_place
	$(call run_stage,5_place,$(OPENROAD) flow/place_detail.tcl)

$(BUILD)/stamps/6_cts: FORCE | $(BUILD)/5_place.odb
	$(call stamp,,$(BUILD)/5_place.odb flow/cts.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/6_cts.odb: $(BUILD)/stamps/6_cts
	$(call run_stage,6_cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/stamps/7_route_global: FORCE | $(BUILD)/6_cts.odb
	$(call stamp,,$(BUILD)/6_cts.odb flow/route_global.tcl flow/offscreen.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/7_route_global.odb: $(BUILD)/stamps/7_route_global
	$(call run_stage,7_route_global,env STAGE_SCRIPT=flow/route_global.tcl $(OPENROAD_OFFSCREEN))
	@test -f $@ || { echo "7_route_global wrote no database"; tail -5 $(BUILD)/logs/7_route_global.log; exit 1; }

$(BUILD)/stamps/8_route: FORCE | $(BUILD)/7_route_global.odb
	$(call stamp,,$(BUILD)/7_route_global.odb flow/route_detail.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/8_route.odb: $(BUILD)/stamps/8_route
	$(call run_stage,8_route,$(OPENROAD) flow/route_detail.tcl)

# ECO ROUNDS
# Each round times its start on parasitics extracted from it. The second round mends what the first
# round's own repairs missed, because those were timed on new wires without parasitics. Each round's
# start is also filled as the final layout will be, and extracted with its metal fill as grounded
# metal: the rounds repair setup at the slow corner with the fill counted, so that the timing bound
# with fill holds, and hold at the fast corner without it.
ROUTED_FILL_INPUTS := flow/routed_fill.sh flow/stream_gds.py flow/fill.py scripts/fill_shapes.py
ROUTED_FILL = env KIT_TECH=$(KIT)/sg13g2.lyt KIT_MAP=$(KIT)/sg13g2.map LEF_FILES="$(LEF_FILES)" GDS_FILES="$(GDS_FILES)" \
  NOTCH="$(NOTCH)" flow/routed_fill.sh

# $(1): the round's start, $(2): its stage number.
define eco_round
$$(BUILD)/stamps/$(2)_extract: FORCE | $$(BUILD)/$(1).odb
	$$(call stamp,,$$(BUILD)/$(1).odb flow/parasitics.tcl $$(ROUTED_FILL_INPUTS) $$(FLOW_COMMON))

$$(BUILD)/objects/$(1)_slow.spef $$(BUILD)/objects/$(1)_fast.spef $$(BUILD)/objects/$(1)_typical.spef $$(BUILD)/objects/$(1)_fill_slow.spef &: $$(BUILD)/stamps/$(2)_extract
	$$(call run_stage,$(2)_extract,env EXTRACT_STAGE=$(1) EXTRACT_STEM=$$(BUILD)/objects/$(1) $$(OPENROAD) flow/parasitics.tcl)
	$$(call run_stage,$(2)_fill,$$(ROUTED_FILL) $(1))
	$$(call run_stage,$(2)_extract_fill,env FILL_SHAPES=$$(BUILD)/objects/$(1)_fill_shapes.txt EXTRACT_STAGE=$(1) \
	  EXTRACT_STEM=$$(BUILD)/objects/$(1)_fill $$(OPENROAD) flow/parasitics.tcl)
endef
$(eval $(call eco_round,8_route,9_1))
$(eval $(call eco_round,9_1_eco,9_2))
$(eval $(call eco_round,9_2_eco,9_3))

ECO_SPEFS = $(foreach corner,slow fast typical fill_slow,$(BUILD)/objects/$(1)_$(corner).spef)

$(BUILD)/stamps/9_1_eco: FORCE | $(call ECO_SPEFS,8_route)
	$(call stamp,,$(BUILD)/8_route.odb $(call ECO_SPEFS,8_route) flow/eco.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/9_1_eco.odb: $(BUILD)/stamps/9_1_eco
	$(call run_stage,9_1_eco,env ECO_START=8_route ECO_RESULT=9_1_eco $(OPENROAD) flow/eco.tcl)

$(BUILD)/stamps/9_2_eco: FORCE | $(call ECO_SPEFS,9_1_eco)
	$(call stamp,,$(BUILD)/9_1_eco.odb $(call ECO_SPEFS,9_1_eco) flow/eco.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/9_2_eco.odb: $(BUILD)/stamps/9_2_eco
	$(call run_stage,9_2_eco,env ECO_START=9_1_eco ECO_RESULT=9_2_eco $(OPENROAD) flow/eco.tcl)

# A third round mends the few nets that the second round's rerouting left over a bar (two data pins
# at 1.005 ns of slew in run work-1.2c), and keeps the second round's result where nothing is over.
# Its timing repair may stop without ending the round (flow/eco_last.tcl).
$(BUILD)/stamps/9_eco: FORCE | $(call ECO_SPEFS,9_2_eco)
	$(call stamp,,$(BUILD)/9_2_eco.odb $(call ECO_SPEFS,9_2_eco) flow/eco_last.tcl flow/eco.tcl $(FLOW_COMMON) $(SDC))

$(BUILD)/9_eco.odb: $(BUILD)/stamps/9_eco
	$(call run_stage,9_3_eco,env ECO_START=9_2_eco ECO_RESULT=9_eco $(OPENROAD) flow/eco_last.tcl)

$(BUILD)/stamps/10_finish: FORCE | $(BUILD)/9_eco.odb
	$(call stamp,,$(BUILD)/9_eco.odb flow/finish.tcl $(FLOW_COMMON))

$(BUILD)/final.odb: $(BUILD)/stamps/10_finish
	$(call run_stage,10_finish,$(OPENROAD) flow/finish.tcl)

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
pdn: $(BUILD)/4_pdn.odb
place-global: $(BUILD)/5_1_place_global.odb
place: $(BUILD)/5_place.odb
cts: $(BUILD)/6_cts.odb
route-global: $(BUILD)/7_route_global.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/9_eco.odb
finish: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds

# GDS
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
LEF_FILES := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(SRAM_KIT)/lef/$(macro).lef)
GDS_FILES := $(KIT)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_KIT)/gds/$(macro).gds)

$(BUILD)/objects/final_unfilled.gds: $(BUILD)/final.odb flow/stream_gds.py
	$(call run_stage,10_gds,klayout -zz -rd tech_file=$(KIT)/sg13g2.lyt -rd map_file=$(KIT)/sg13g2.map \
	  -rd lef_files="$(LEF_FILES)" -rd gds_files="$(GDS_FILES)" -rd def_file=$(BUILD)/final.def \
	  -rd top=lambro_ce -rd out_file=$@ -r flow/stream_gds.py)

# FILL
# The block's own fill over the L, drawn from the streamed layout alone.
NOTCH := $(shell echo 'source flow/settings.tcl; puts [format {%.3f %.3f} [expr {$$die_width * (1.0 - $$notch_width_fraction)}] [expr {$$die_height * (1.0 - $$notch_height_fraction)}]]' | tclsh)

$(BUILD)/final.gds: $(BUILD)/objects/final_unfilled.gds flow/fill.py
	$(call run_stage,10_fill,klayout -zz -rd input_gds=$< -rd output_gds=$@ -rd top=lambro_ce \
	  -rd notch_x=$(word 1,$(NOTCH)) -rd notch_y=$(word 2,$(NOTCH)) -r flow/fill.py)

# HAND-OFF VIEWS
# Each timing model is written in a session with its own corner alone, from one mode's constraints
# without the ports' driving cells: the functional models, and the scan shift models for the chip's
# scan paths. The abstract and the four models are committed under views/, and the sign-off compares
# them with the ones built here.
VIEWS := $(BUILD)/views
COMMITTED_VIEWS := lambro_ce.lef lambro_ce_slow.lib lambro_ce_fast.lib lambro_ce_shift_slow.lib lambro_ce_shift_fast.lib \
  lambro_ce_spares.tsv
VIEW_FILES := $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) $(VIEWS)/lambro_ce.v \
  $(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef $(VIEWS)/lambro_ce_func.sdc $(VIEWS)/lambro_ce_shift.sdc

.PHONY: update-views check-views check-views-fault port-register-clocks check-slew-report-fault

views: $(VIEW_FILES) $(BUILD)/final.gds

$(VIEWS)/lambro_ce.lef: $(BUILD)/final.odb flow/abstract.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	$(call run_stage,11_abstract,$(OPENROAD) flow/abstract.tcl)

$(VIEWS)/lambro_ce_spares.tsv: $(BUILD)/final.odb flow/spare_list.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	$(call run_stage,11_spares,$(OPENROAD) flow/spare_list.tcl)

$(VIEWS)/lambro_ce.v: $(BUILD)/final.v
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef &: $(BUILD)/final.odb flow/parasitics.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	$(call run_stage,11_parasitics,env EXTRACT_STAGE=final EXTRACT_STEM=$(VIEWS)/lambro_ce $(OPENROAD) flow/parasitics.tcl)

$(VIEWS)/lambro_ce_%.lib: $(VIEWS)/lambro_ce_%.spef $(BUILD)/final.odb constraints/func.sdc $(SDC) flow/timing_model.tcl $(FLOW_COMMON)
	$(call run_stage,11_liberty_$*,env VIEW_CORNER=$* VIEW_MODE=func $(OPENROAD) flow/timing_model.tcl)

$(VIEWS)/lambro_ce_shift_%.lib: $(VIEWS)/lambro_ce_%.spef $(BUILD)/final.odb constraints/shift.sdc $(SDC) flow/timing_model.tcl $(FLOW_COMMON)
	$(call run_stage,11_liberty_shift_$*,env VIEW_CORNER=$* VIEW_MODE=shift $(OPENROAD) flow/timing_model.tcl)

$(VIEWS)/lambro_ce_%.sdc: $(BUILD)/final.odb $(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef constraints/%.sdc $(SDC) \
  flow/mode_sdc.tcl $(FLOW_COMMON)
	$(call run_stage,11_sdc_$*,env VIEW_MODE=$* $(OPENROAD) flow/mode_sdc.tcl)

# The committed copies are refreshed only on request, after the built views have passed their check.
update-views: check-views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

# The sign-off compares the committed views with these, so they are built first.
signoff: views

# VIEWS CHECK
check-views: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	VIEW_DIR=$(VIEWS) $(OPENROAD) scripts/check_views.tcl

# The check must fail on copies with a wrong size, the notch closed in the OVERLAP shape, a pin on a
# face of the notch, a port dropped from the slow and the fast shift model, a bus narrowed in the fast
# model, and name each fault.
check-views-fault: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@rm -rf $(BUILD)/views_fault
	tclsh tests/cases/views_fault/plant.tcl $(VIEWS) $(BUILD)/views_fault/views
	@if VIEW_DIR=$(BUILD)/views_fault/views $(OPENROAD) scripts/check_views.tcl \
	    > $(BUILD)/views_fault/check.log 2>&1; then \
	  echo "the views check passed planted faults"; exit 1; fi
	@while read -r pattern; do \
	  grep -e "$$pattern" $(BUILD)/views_fault/check.log || { echo "not reported: $$pattern"; exit 1; }; \
	done < tests/cases/views_fault/expected.txt
	@echo "the views check failed on the planted faults, as it must"

# PORT REGISTER CLOCKS
port-register-clocks: $(BUILD)/final.odb $(VIEWS)/lambro_ce_slow.spef $(VIEWS)/lambro_ce_fast.spef
	$(OPENROAD) scripts/port_register_clocks.tcl

# SIGN-OFF
# The whole sign-off reads the synthesized netlist, the final database and the GDS. Our own checks run
# first on the same build: the four-state reset check, the floorplan and scan shift checks on the
# final database, the views check and the spare and clock reserve checks, each also on its planted
# fault.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/1_synth.v $(BUILD)/final.odb $(BUILD)/final.gds
	$(MAKE) reset-check
	$(MAKE) check-floorplan check-floorplan-fault CHECK_STAGE=final
	$(MAKE) check-scan check-scan-fault CHECK_STAGE=final
	$(MAKE) check-views check-views-fault
	$(MAKE) check-spares-fault SPARES_STAGE=final
	signoff run signoff/lambro_ce.toml -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# The IR-drop check feeds each rail where the chip's TopMetal2 straps cross its TopMetal1 stripes.
feed-points: $(BUILD)/4_pdn.odb scripts/feed_points.tcl
	FEED_ODB=$(BUILD)/4_pdn.odb FEED_TOML=signoff/lambro_ce.feeds.toml $(OPENROAD) scripts/feed_points.tcl

# LAYOUT PICTURES
layout-picture: $(BUILD)/5_place.odb $(BUILD)/final.gds
	echo 'read_db $(BUILD)/5_place.odb; write_def $(BUILD)/objects/5_place.def' | openroad -no_init > $(BUILD)/logs/layout_picture.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/objects/5_place.def --lef $(LEF_FILES) \
	  --gds $(BUILD)/final.gds --placed runs/layout_placed.png --routed runs/layout_routed.png

# CONGESTION ESTIMATE
congestion: $(BUILD)/5_place.odb
	$(call run_stage,5_congestion,$(OPENROAD) flow/congestion.tcl)

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a layout with a macro moved into its halo and a lane register moved off its
# site, and name each planted fault.
check-floorplan-fault: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(BUILD)/fault
	CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb FAULT_ODB=$(BUILD)/fault/$(CHECK_STAGE).odb \
	  $(OPENROAD) tests/cases/floorplan_fault/plant.tcl > $(BUILD)/fault/plant.log 2>&1
	@if CHECK_ODB=$(BUILD)/fault/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(BUILD)/fault/check.log 2>&1; then \
	  echo "the floorplan check passed a planted fault"; exit 1; fi
	@while read -r pattern; do \
	  grep -e "$$pattern" $(BUILD)/fault/check.log || { echo "not reported: $$pattern"; exit 1; }; \
	done < tests/cases/floorplan_fault/expected.txt
	@echo "the floorplan check failed on the planted faults, as it must"

clean-flow:
	rm -rf $(BUILD)

FORCE:

# SLEW REPORT READER
# The ECO rounds' reader of the timer's slew report must stop on a row that it cannot read.
check-slew-report-fault:
	@mkdir -p $(BUILD)/slew_report_fault
	BUILD_DIR=$(BUILD)/slew_report_fault $(OPENROAD) tests/cases/slew_report_fault/plant.tcl \
	  > $(BUILD)/slew_report_fault/check.log 2>&1 || { cat $(BUILD)/slew_report_fault/check.log; exit 1; }
	@grep -e "stopped: .*line not understood: _2_/Y" $(BUILD)/slew_report_fault/check.log
	@echo "the slew report reader failed on the planted row, as it must"
