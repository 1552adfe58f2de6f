THREADS := 8
PYTHON_EXE ?= python3
BUILD := build
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS PLATFORM_DIR

DESIGN_TOP := $(shell jq -r .top $(DESIGN_JSON))
DESIGN_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON))
FUNC_SDC := constraints/func.sdc constraints/all_modes.sdc
SHIFT_SDC := constraints/shift.sdc constraints/all_modes.sdc
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
EQ := $(shell readlink -f $(BUILD))/equivalence
NETLIST := $(SYNTH)/$(DESIGN_TOP).v
FLOW_COMMON := flow/setup.tcl flow/settings.tcl flow/repair.tcl $(FUNC_SDC) $(SHIFT_SDC)

include tools/tools.mk

.PHONY: synth floorplan place cts hold global-route route final ci-flow equivalence check-floorplan check-floorplan-fails check-flow-fails \
  clock-report clock-report-fails clock-picture clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:
# Steps run one at a time, so that no more than THREADS threads run at once.
.NOTPARALLEL:

synth: $(NETLIST)
floorplan: $(FLOW)/pdn.odb
place: $(FLOW)/timing_func.txt $(FLOW)/timing_shift.txt
cts: $(FLOW)/cts.odb
hold: $(FLOW)/hold.odb
global-route: $(FLOW)/global_route.odb
route: $(FLOW)/detail_route.odb
final: $(FLOW)/final.gds
ci-flow: $(FLOW)/check_func.txt $(FLOW)/check_shift.txt check-floorplan
equivalence: $(EQ)/verdict.txt

# CONTENT STAMPS
# A stamp lists the hashes of a step's inputs and is rewritten only when one of them changes,
# so steps follow content, not file dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# On failure the tail of the step's log is shown.
define run
	@mkdir -p $(@D)
	@echo "== $(1)"
	@start=$$(date +%s); $(2) || { tail -30 $(3); exit 1; }; echo "   $$(( $$(date +%s) - start )) s"
endef

# SYNTHESIS
$(STAMPS)/synth: $(DESIGN_JSON) $(DESIGN_FILES) tools/synth.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth
	@rm -rf $(SYNTH)
	$(call run,synthesis,mkdir -p $(SYNTH) && $(call synthesize,$(SYNTH)),$(SYNTH)/synth.log)

# LAYOUT STAGES
# $(call stage,NAME,INPUT)
define stage
$(STAMPS)/$(1): $(2) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(stamp)

$(FLOW)/$(1).odb: $(STAMPS)/$(1)
	$$(call run,$(1),$$(call layout,flow/$(1).tcl,$(2),$(FLOW)/$(1)),$(FLOW)/$(1).log)
endef

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,pdn,$(FLOW)/floorplan.odb))
$(eval $(call stage,scan_swap,$(FLOW)/pdn.odb))
$(eval $(call stage,global_place,$(FLOW)/scan_swap.odb))
$(eval $(call stage,scan_stitch,$(FLOW)/global_place.odb))
$(eval $(call stage,detail_place,$(FLOW)/scan_stitch.odb))
$(eval $(call stage,cts,$(FLOW)/detail_place.odb))
$(eval $(call stage,hold,$(FLOW)/cts.odb))
$(eval $(call stage,global_route,$(FLOW)/hold.odb))
$(eval $(call stage,detail_route,$(FLOW)/global_route.odb))
# ECO
# Input hold is timed first with one corner loaded, as the sign-off command times it, in each mode.
$(STAMPS)/eco_ports_%: $(FLOW)/detail_route.odb flow/eco_ports.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/eco_ports_%.txt: $(STAMPS)/eco_ports_%
	$(call run,input hold for the ECO in $*,$(call layout,flow/eco_ports.tcl,$(FLOW)/detail_route.odb,$(FLOW)/eco_ports_$*,$*),$(FLOW)/eco_ports_$*.log)

ECO_PORTS := $(FLOW)/eco_ports_func.txt $(FLOW)/eco_ports_shift.txt
$(STAMPS)/eco: $(FLOW)/detail_route.odb $(ECO_PORTS) flow/eco.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/eco.odb: $(STAMPS)/eco
	$(call run,eco,$(call layout,flow/eco.tcl,$(FLOW)/detail_route.odb,$(FLOW)/eco,,ECO_PORTS="$(ECO_PORTS)"),$(FLOW)/eco.log)

$(eval $(call stage,final,$(FLOW)/eco.odb))

# GDS
# The cells' layouts are merged into the routed DEF with the platform's layer map. The SRAM has no
# layout, so it stays the abstract that its LEF gives.
$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py
	$(call run,gds,$(PYTHON_EXE) flow/gds.py $(FLOW)/final.def $@ > $(FLOW)/gds.log 2>&1,$(FLOW)/gds.log)

# HAND-OFF VIEWS
# The SDC and the abstract LEF come from one session at SS with the constraints as signed off, so
# that the SDC holds their port budgets as plain values. Each timing model is then written in a
# session of its own corner, from that SDC.
VIEW_CORNERS := ss tt ff
VIEW_STEM := $(FLOW)/$(DESIGN_TOP)
VIEWS := $(VIEW_STEM).lef $(VIEW_STEM).sdc $(foreach corner,$(VIEW_CORNERS),$(VIEW_STEM)_$(corner).lib)

$(STAMPS)/handoff: $(FLOW)/final.odb flow/handoff.tcl flow/settings.tcl $(FUNC_SDC) FORCE
	$(stamp)

$(VIEW_STEM).sdc $(VIEW_STEM).lef &: $(STAMPS)/handoff
	$(call run,hand-off SDC and LEF,$(call layout,flow/handoff.tcl,$(FLOW)/final.odb,$(VIEW_STEM)),$(VIEW_STEM).log)

# $(call timing_model,CORNER)
define timing_model
$(STAMPS)/model_$(1): $(FLOW)/final.odb $(VIEW_STEM).sdc flow/timing_model.tcl flow/settings.tcl FORCE
	$$(stamp)

$(VIEW_STEM)_$(1).lib: $(STAMPS)/model_$(1)
	$$(call run,timing model $(1),$$(call layout,flow/timing_model.tcl,$(FLOW)/final.odb,$(VIEW_STEM)_$(1),,VIEW_CORNER=$(1) VIEW_SDC=$(VIEW_STEM).sdc),$(VIEW_STEM)_$(1).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_model,$(corner))))

# TIMING AFTER PLACEMENT
$(STAMPS)/timing_%: $(FLOW)/detail_place.odb flow/report_timing.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/timing_%.txt: $(STAMPS)/timing_%
	$(call run,timing $*,$(call layout,flow/report_timing.tcl,$(FLOW)/detail_place.odb,$(FLOW)/timing_$*,$*),$(FLOW)/timing_$*.log)
	@cat $@

# FLOW CHECKS
# Each mode must have no unconstrained endpoint and no constraint that matches nothing, and every
# macro must be legal and every supply pin connected.
$(STAMPS)/check_%: $(FLOW)/detail_place.odb flow/check.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW)/check_%.txt: $(STAMPS)/check_%
	$(call run,flow check $*,$(call layout,flow/check.tcl,$(FLOW)/detail_place.odb,$(FLOW)/check_$*,$*),$(FLOW)/check_$*.log)
	@grep -h "^Flow check" $(FLOW)/check_$*.log | tee $@

# The planted faults must each be caught.
FLOW_FAULTS := "matches nothing" "unconstrained endpoints" "overlap" "supply pin"
check-flow-fails: $(FLOW)/detail_place.odb
	@$(call layout,flow/check.tcl,$<,$(FLOW)/check_faults,func,FLOW_EDIT=tests/cases/flow_faults.tcl); \
	  status=$$?; grep "^FAIL" $(FLOW)/check_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The flow check passed the faulty case."; exit 1; fi; \
	  for fault in $(FLOW_FAULTS); do \
	    grep -q "^FAIL.*$$fault" $(FLOW)/check_faults.log || { echo "The flow check missed: $$fault"; exit 1; }; \
	  done; echo "The flow check caught every planted fault."

# EQUIVALENCE
# The netlist of the last flow stage is proved against the RTL in functional mode.
$(STAMPS)/equivalence: $(FLOW)/detail_place.odb flow/export_netlist.tcl $(DESIGN_FILES) $(NETLIST) tools/tools.mk FORCE
	$(stamp)

$(EQ)/verdict.txt: $(STAMPS)/equivalence
	@rm -rf $(EQ)
	@mkdir -p $(EQ)/in
	$(call run,netlist for equivalence,$(call layout,flow/export_netlist.tcl,$(FLOW)/detail_place.odb,$(EQ)/in/net),$(EQ)/in/net.log)
	$(call run,reference,$(call equivalence_reference,$(EQ)),$(EQ)/ref.log)
	@cp -r $(SYNTH)/stages $(EQ)/in/stages
	@$(call equivalence_job,$(EQ))
	$(call run,equivalence,$(call equivalence,$(EQ)),$(EQ)/check.log)
	@echo "netlist proved equal to the RTL" | tee $@

# FLOORPLAN AND SCAN CHECK
PLACED_DEF ?= $(FLOW)/detail_place.def
check-floorplan: $(FLOW)/detail_place.odb
	@PLACED_DEF=$(PLACED_DEF) openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Floorplan check)|Error" $(FLOW)/check_floorplan.log; exit $$status

# The planted faults must each be caught.
FLOORPLAN_FAULTS := pairs halos pins chains
check-floorplan-fails: $(FLOW)/detail_place.odb
	@PLACED_DEF=$(FLOW)/detail_place.def PLACED_EDIT=tests/cases/floorplan_faults.tcl \
	  openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl > $(FLOW)/check_floorplan_faults.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|Floorplan check)|Error" $(FLOW)/check_floorplan_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The floorplan check passed the faulty case."; exit 1; fi; \
	  for check in $(FLOORPLAN_FAULTS); do \
	    grep -q "^FAIL $$check:" $(FLOW)/check_floorplan_faults.log || { echo "The floorplan check missed the fault in $$check."; exit 1; }; \
	  done; echo "The floorplan check caught every planted fault."


# CONTINUOUS INTEGRATION
# The sign-off command judges the lock, the design description and the testbench while the flow
# runs up to placement, and then the placed design's constraints and taps while the flow's own
# checks and the equivalence proof run. The bench's second build, with 16 tracker entries, and its
# planted fault run with the testbench's part. Each part keeps its own log, shown when all have
# ended, and CI fails if any part failed.
SIGNOFF_CONFIG := signoff/sailor_rxv.toml
.PHONY: ci ci-layout ci-signoff ci-early model
ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-signoff > $(BUILD)/ci/signoff.log 2>&1 & checks=$$!; \
	  $(MAKE) --no-print-directory ci-layout; layout=$$?; \
	  wait $$checks; signoff=$$?; \
	  echo "== sign-off of the sources"; cat $(BUILD)/ci/signoff.log; \
	  echo "CI: layout part exit $$layout, sign-off part exit $$signoff"; \
	  [ $$layout -eq 0 ] && [ $$signoff -eq 0 ]

# The early run is started straight from the recipe, not by a second make, so that no two makes
# rewrite the same stamps at once.
ci-layout: $(FLOW)/detail_place.odb
	@signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/detail_place.def --out $(BUILD)/signoff/early > $(BUILD)/ci/early.log 2>&1 & early=$$!; \
	  $(MAKE) --no-print-directory ci-flow equivalence check-floorplan-fails check-flow-fails; status=$$?; \
	  wait $$early; early_status=$$?; \
	  echo "== early sign-off of the placed design"; cat $(BUILD)/ci/early.log; \
	  [ $$status -eq 0 ] && [ $$early_status -eq 0 ]

ci-signoff:
	@signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci; \
	  checks=$$?; $(MAKE) --no-print-directory bench-entries bench-entries-fails; entries=$$?; \
	  [ $$checks -eq 0 ] && [ $$entries -eq 0 ]

ci-early: $(FLOW)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/detail_place.def --out $(BUILD)/signoff/early

# PROTOCOL MODELS, OUTSIDE CI
include model/model.mk

# CLOCK REPORT
# Insertion delay and skew over the flops and the SRAM clock pins, hold buffer area and clock cells
# of the tree stage. The report fails on a missed target or a figure that it cannot compute.
CLOCK_DB ?= $(FLOW)/cts.odb
clock-report: $(CLOCK_DB)
	@$(call layout,scripts/clock_report.tcl,$<,$(FLOW)/clock_report); \
	  status=$$?; grep -E "^(FAIL|Clock report)|Error" $(FLOW)/clock_report.log; cat $(FLOW)/clock_report.txt; exit $$status

# With the SRAM clock pins taken off the tree, the report must fail on skew.
clock-report-fails: $(FLOW)/cts.odb
	@$(call layout,scripts/clock_report.tcl,$<,$(FLOW)/clock_report_faults,,CLOCK_EDIT=tests/cases/clock_faults.tcl); \
	  status=$$?; grep -E "^(FAIL|Clock report)|Error" $(FLOW)/clock_report_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The clock report passed the faulty case."; exit 1; fi; \
	  grep -q "^FAIL clk_all_skew_ps" $(FLOW)/clock_report_faults.log || { echo "The clock report missed the SRAM skew."; exit 1; }; \
	  echo "The clock report caught the SRAM clock pins off the tree."

# The tree stage's macros and clock cells, drawn by OpenROAD without a display.
clock-picture: $(FLOW)/cts.png

# The small picture of the README, from the same script.
readme-picture: $(FLOW)/cts.odb scripts/clock_picture.tcl
	@PICTURE_DEF=$(FLOW)/cts.def PICTURE=doc/layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/clock_picture.tcl > $(FLOW)/readme_picture.log 2>&1 || { tail -20 $(FLOW)/readme_picture.log; exit 1; }
$(FLOW)/cts.png: $(FLOW)/cts.odb scripts/clock_picture.tcl
	@PICTURE_DEF=$(FLOW)/cts.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit scripts/clock_picture.tcl \
	  > $(FLOW)/cts_picture.log 2>&1 || { tail -20 $(FLOW)/cts_picture.log; exit 1; }

# SIGN-OFF, OUTSIDE CI
# The whole sign-off run on the routed layout, then the project's own checks, each of which must
# also fail on its planted fault. Every step runs, and the target fails if any of them did.
include scripts/signoff.mk
SIGNOFF_CORES ?= 6
OWN_CHECKS := views clock-report slvt-share utilization four-state-simulation scan-shift-simulation decision-latency \
  r2t-order bench-entries
OWN_FAULTS := views-fails clock-report-fails slvt-share-fails utilization-fails four-state-simulation-fails \
  scan-shift-simulation-fails decision-latency-fails r2t-order-fails bench-entries-fails
.PHONY: signoff signoff-run own-checks layout-picture
signoff: $(FLOW)/final.gds
	@failed=""; \
	  for target in signoff-run $(OWN_CHECKS) $(OWN_FAULTS) layout-picture; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target CLOCK_DB=$(FLOW)/final.odb || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "Sign-off steps that failed:$$failed"; exit 1; fi

signoff-run: $(FLOW)/final.gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(BUILD)/signoff/full

# The routed layout without the supply mesh, for the README.
layout-picture: $(FLOW)/final.odb scripts/layout_picture.tcl
	@PICTURE_DEF=$(FLOW)/final.def PICTURE=doc/layout.png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW)/layout_picture.log 2>&1 || { tail -20 $(FLOW)/layout_picture.log; exit 1; }

clean:
	rm -rf $(STAMPS) $(SYNTH) $(FLOW) $(EQ)

FORCE:
