include tools/netlist_sim.mk

# OWN SIGN-OFF CHECKS
# Each check writes its figures to CHECKS/NAME.txt. Each -fails target plants a fault and passes only
# when the check catches it.
FINAL_NETLIST ?= $(FLOW)/final.v
FINAL_DEF ?= $(FLOW)/final.def
SCAN_CHAINS ?= $(FLOW)/scan_stitch.chains
OUTLINE_LIMITS ?= signoff/sailor_rxv.toml
CHECKS := $(BUILD)/checks
SLVT_LIMIT_PCT := 28
MACROS := $(shell jq -r '.macros[]' $(DESIGN_JSON))
NETLIST_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/verilog/$(macro).v)

# Seconds for each tool run
CHECK_TIMEOUT := 600

.PHONY: views views-fails slvt-share slvt-share-fails utilization utilization-fails four-state-simulation \
  four-state-simulation-fails scan-shift-simulation scan-shift-simulation-fails decision-latency \
  decision-latency-fails r2t-order r2t-order-fails bench-entries bench-entries-fails

# SLVT SHARE
slvt-share: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)
	@python3 scripts/netlist_slvt.py --netlist $< $(foreach macro,$(MACROS),--macro $(macro)) --limit-pct $(SLVT_LIMIT_PCT) \
	  --out $(CHECKS)/slvt_share.txt

# Three of ten logic cells are SLVT. Counting the taps, fill or the macro would bring the share under
# the limit.
slvt-share-fails:
	@mkdir -p $(CHECKS)
	@python3 scripts/netlist_slvt.py --netlist tests/cases/slvt_faults.v $(foreach macro,$(MACROS),--macro $(macro)) \
	  --limit-pct $(SLVT_LIMIT_PCT) --out $(CHECKS)/slvt_share_faults.txt > $(CHECKS)/slvt_share_faults.log; \
	  status=$$?; grep "^FAIL" $(CHECKS)/slvt_share_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The SLVT share passed the faulty case."; exit 1; fi; \
	  grep -q "^FAIL slvt_share_pct is 30.00" $(CHECKS)/slvt_share_faults.log || { echo "The SLVT share missed the 30% case."; exit 1; }; \
	  echo "The SLVT share caught 3 SLVT cells of 10."

# HAND-OFF VIEWS
# Every port bit of the RTL top must be a pin of the LEF and of each timing model with its
# direction, and must have both budgets in the SDC. The LEF must have the die size, each model
# setup, hold and clock-to-output arcs and its corner's voltage and temperature, and the SDC must
# read back alone on the routed layout.
VIEW_CLOCKS := $(shell jq -r '.clocks[].port' $(DESIGN_JSON))
kit_library = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(shell echo $(1) | tr a-z A-Z)_nldm_*.lib*))

# $(call check_views,LEF,SDC,MODEL_STEM,OUTPUT_STEM)
define check_views
python3 scripts/check_views.py --top $(DESIGN_TOP) --rtl $(DESIGN_FILES) $(foreach clock,$(VIEW_CLOCKS),--clock $(clock)) \
  --outline $(OUTLINE_LIMITS) --lef $(1) --sdc $(2) \
  $(foreach corner,$(VIEW_CORNERS),--liberty $(3)_$(corner).lib=$(call kit_library,$(corner))) --out $(4).txt > $(4).log 2>&1; \
  views=$$?; \
  timeout $(CHECK_TIMEOUT) env $(call layout,scripts/check_handoff_sdc.tcl,$(FLOW)/final.odb,$(4)_sdc,,HANDOFF_SDC=$(2) HANDOFF_CLOCKS="$(VIEW_CLOCKS)"); \
  sdc=$$?; \
  grep -E "^(FAIL|Views)|Error" $(4).log; grep -E "^(FAIL|Hand-off SDC)|Error" $(4)_sdc.log
endef

views: $(VIEWS) $(FLOW)/final.odb
	@mkdir -p $(CHECKS)
	@$(call check_views,$(VIEW_STEM).lef,$(VIEW_STEM).sdc,$(VIEW_STEM),$(CHECKS)/views); \
	  cat $(CHECKS)/views.txt; [ $$views -eq 0 ] && [ $$sdc -eq 0 ]

# Copies of the views with a fault each: the LEF and the SS model lose tcp_valid, the FF model
# loses every timing arc, and the SDC misspells tcp_valid, which then also has no budget.
VIEW_FAULTS := $(CHECKS)/views_faulty
views-fails: $(VIEWS) $(FLOW)/final.odb tests/cases/views_faults_lef.sed tests/cases/views_faults_liberty.sed \
  tests/cases/views_faults_arcs.awk tests/cases/views_faults_sdc.sed
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)
	@sed -f tests/cases/views_faults_lef.sed $(VIEW_STEM).lef > $(VIEW_FAULTS)/$(DESIGN_TOP).lef
	@sed -f tests/cases/views_faults_liberty.sed $(VIEW_STEM)_ss.lib > $(VIEW_FAULTS)/$(DESIGN_TOP)_ss.lib
	@cp $(VIEW_STEM)_tt.lib $(VIEW_FAULTS)/$(DESIGN_TOP)_tt.lib
	@awk -f tests/cases/views_faults_arcs.awk $(VIEW_STEM)_ff.lib > $(VIEW_FAULTS)/$(DESIGN_TOP)_ff.lib
	@sed -f tests/cases/views_faults_sdc.sed $(VIEW_STEM).sdc > $(VIEW_FAULTS)/$(DESIGN_TOP).sdc
	@for view in .lef _ss.lib _ff.lib .sdc; do \
	  ! cmp -s $(VIEW_STEM)$$view $(VIEW_FAULTS)/$(DESIGN_TOP)$$view || { echo "The fault edit changed nothing in $$view."; exit 1; }; \
	done
	@$(call check_views,$(VIEW_FAULTS)/$(DESIGN_TOP).lef,$(VIEW_FAULTS)/$(DESIGN_TOP).sdc,$(VIEW_FAULTS)/$(DESIGN_TOP),$(CHECKS)/views_faults); \
	  if [ $$views -eq 0 ] || [ $$sdc -eq 0 ]; then echo "The views check passed a faulty view."; exit 1; fi; \
	  for fault in "lef: no pin tcp_valid" "$(DESIGN_TOP)_ss.lib: no pin tcp_valid" "$(DESIGN_TOP)_ff.lib: no setup arc" \
	    "sdc: port tcp_valid has no input" "sdc: the SDC matches nothing: get_ports"; do \
	    grep -qF "FAIL $$fault" $(CHECKS)/views_faults.log $(CHECKS)/views_faults_sdc.log || \
	      { echo "The views check missed: $$fault"; exit 1; }; \
	  done; echo "The views check caught the missing pins, the missing arcs and the misspelt port."

# UTILIZATION AND OUTLINE
utilization: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) env $(call layout,scripts/netlist_utilization.tcl,$<,$(CHECKS)/utilization,,OUTLINE_LIMITS=$(OUTLINE_LIMITS)); \
	  status=$$?; grep -E "^(FAIL|Utilization)|Error" $(CHECKS)/utilization.log; cat $(CHECKS)/utilization.txt; exit $$status

# With half the core's area in extra SRAMs, and an outline that the layout cannot meet.
UTILIZATION_FAULTS := OUTLINE_LIMITS=tests/cases/utilization_faults.toml UTILIZATION_EDIT=tests/cases/utilization_faults.tcl
utilization-fails: $(FINAL_DEF)
	@mkdir -p $(CHECKS)
	@timeout $(CHECK_TIMEOUT) env $(call layout,scripts/netlist_utilization.tcl,$<,$(CHECKS)/utilization_faults,,$(UTILIZATION_FAULTS)); \
	  status=$$?; grep -E "^FAIL|Error" $(CHECKS)/utilization_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The utilization check passed the faulty case."; exit 1; fi; \
	  for fault in utilization_pct die_width_um core_height_um; do \
	    grep -q "^FAIL $$fault is" $(CHECKS)/utilization_faults.log || { echo "The utilization check missed: $$fault"; exit 1; }; \
	  done; echo "The utilization check caught the extra SRAMs and the outline."

# NETLIST SIMULATIONS
# $(call simulate_netlist,WORK_DIR,NETLIST,TESTBENCH,PREPARE_OPTIONS)
# The netlist is copied with its cells mapped to the kit's models, and the port and chain lists that
# the testbench includes are written beside it.
define simulate_netlist
rm -rf $(1) && mkdir -p $(1) && \
  python3 scripts/netlist_prepare.py --netlist $(2) --top $(DESIGN_TOP) $(4) --out $(1) > $(1)/prepare.log 2>&1 || \
  { cat $(1)/prepare.log; exit 1; }; \
  start=$$(date +%s); \
  $(call netlist_simulation,$(1),$(3),$(NETLIST_MODELS),$(1)/netlist.v scripts/$(3).sv,$(CHECK_TIMEOUT)); \
  status=$$?; cat $(1)/prepare.log > $(1).txt; grep -E "^(PASS|FAIL|ERROR)|simulation:" $(1)/sim.log >> $(1).txt; \
  echo "run_seconds $$(( $$(date +%s) - start ))" >> $(1).txt
endef

# A netlist with the given fault, written beside the check's results.
# $(call faulty_netlist,NETLIST,EDIT,OUTPUT_STEM)
faulty_netlist = timeout $(CHECK_TIMEOUT) env $(call layout,scripts/netlist_write.tcl,$(1),$(3),,NETLIST_EDIT=$(2)) || \
  { tail -20 $(3).log; exit 1; }

# FOUR-STATE SIMULATION
four-state-simulation: $(FINAL_NETLIST)
	@$(call simulate_netlist,$(CHECKS)/four_state,$<,netlist_four_state_tb); \
	  cat $(CHECKS)/four_state.txt; \
	  [ $$status -eq 0 ] && ! grep -q "^FAIL" $(CHECKS)/four_state.txt && grep -q "^Four-state simulation:" $(CHECKS)/four_state.txt

# The flops behind dma_valid and apb_pslverr lose their reset.
four-state-simulation-fails: $(FINAL_NETLIST)
	@mkdir -p $(CHECKS)
	@$(call faulty_netlist,$<,tests/cases/four_state_faults.tcl,$(CHECKS)/four_state_faulty)
	@$(call simulate_netlist,$(CHECKS)/four_state_faults,$(CHECKS)/four_state_faulty.v,netlist_four_state_tb); \
	  grep "^FAIL" $(CHECKS)/four_state_faults.txt; \
	  if [ $$status -eq 0 ]; then echo "The four-state simulation passed the faulty case."; exit 1; fi; \
	  for output in dma_valid apb_pslverr; do \
	    grep -q "^FAIL $$output: unknown" $(CHECKS)/four_state_faults.txt || { echo "The four-state simulation missed: $$output"; exit 1; }; \
	  done; echo "The four-state simulation caught both outputs without reset."

# SCAN SHIFT SIMULATION
scan-shift-simulation: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@$(call simulate_netlist,$(CHECKS)/scan_shift,$<,netlist_scan_shift_tb,--chains $(SCAN_CHAINS)); \
	  cat $(CHECKS)/scan_shift.txt; \
	  [ $$status -eq 0 ] && ! grep -q "^FAIL" $(CHECKS)/scan_shift.txt && grep -q "^Scan shift simulation:" $(CHECKS)/scan_shift.txt

# Chain 3 skips a flop, chain 7 has a flop on the other clock, and scan_out[15] is inverted.
scan-shift-simulation-fails: $(FINAL_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(CHECKS)
	@$(call faulty_netlist,$<,tests/cases/scan_faults.tcl,$(CHECKS)/scan_shift_faulty)
	@$(call simulate_netlist,$(CHECKS)/scan_shift_faults,$(CHECKS)/scan_shift_faulty.v,netlist_scan_shift_tb,--chains $(SCAN_CHAINS)); \
	  grep "^FAIL" $(CHECKS)/scan_shift_faults.txt; \
	  if [ $$status -eq 0 ]; then echo "The scan shift simulation passed the faulty case."; exit 1; fi; \
	  for chain in 3 7 15; do \
	    grep -q "^FAIL chain $$chain:" $(CHECKS)/scan_shift_faults.txt || { echo "The scan shift simulation missed chain $$chain."; exit 1; }; \
	  done; echo "The scan shift simulation caught the short chain, the mixed clocks and the inverted output."

# DECISION LATENCY
# The resume run with the probe bound into the bench, which the sign-off bench never compiles. The
# SRAM model of the unit tests replaces the kit's, which ORs each write into the old word.
DECISION_LIMIT := 8
DECISION_PROBE := scripts/decision_latency_probe.sv
BENCH_TOP := $(shell jq -r '.bench.top' $(DESIGN_JSON))
BENCH_FILES := $(shell jq -r '.bench.files[]' $(DESIGN_JSON))
CORE_PERIOD_NS := $(shell jq -r '.clocks[0].period_ns' $(DESIGN_JSON))
RTL_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SRAM_MODEL := tests/unit/ingress/fakeram_256x128.sv

# $(call decision_latency_run,OUTPUT_STEM,PROBE,LIMIT)
define decision_latency_run
rm -rf $(1) && mkdir -p $(1) && \
  $(call rtl_probe_simulation,$(1),$(BENCH_TOP),$(RTL_CELL_MODELS),$(DESIGN_FILES) $(SRAM_MODEL) $(BENCH_FILES) $(2),+test=resume +period_ns=$(CORE_PERIOD_NS),$(CHECK_TIMEOUT)); \
  status=$$?; python3 scripts/decision_latency.py --log $(1)/sim.log --status $$status --limit $(3) --out $(1).txt
endef

decision-latency: $(DECISION_PROBE) $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(CHECKS)
	@$(call decision_latency_run,$(CHECKS)/decision_latency,$(DECISION_PROBE),$(DECISION_LIMIT))

# A copy of the probe counts each decision one cycle late, as a probe on a register behind the
# decision register would. With the limit at the clean run's best case, every case must fail one
# cycle above its clean figure. This holds whether the clean run meets the limit or not.
DECISION_FAULTS := tests/cases/decision_latency_faults.sed
decision-latency-fails: $(DECISION_PROBE) $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL) $(DECISION_FAULTS)
	@mkdir -p $(CHECKS)
	@$(call decision_latency_run,$(CHECKS)/decision_latency_clean,$(DECISION_PROBE),$(DECISION_LIMIT)) \
	  > $(CHECKS)/decision_latency_clean.log; \
	  grep -q "^decision_latency_cycles" $(CHECKS)/decision_latency_clean.txt || \
	  { cat $(CHECKS)/decision_latency_clean.log; echo "The clean run did not complete."; exit 1; }
	@sed -f $(DECISION_FAULTS) $(DECISION_PROBE) > $(CHECKS)/decision_latency_probe_faulty.sv; \
	  ! cmp -s $(DECISION_PROBE) $(CHECKS)/decision_latency_probe_faulty.sv || { echo "The fault edit changed nothing."; exit 1; }
	@best=$$(sed -n 's/^.*: \([0-9]*\) cycles$$/\1/p' $(CHECKS)/decision_latency_clean.txt | sort -n | head -1); \
	  $(call decision_latency_run,$(CHECKS)/decision_latency_faults,$(CHECKS)/decision_latency_probe_faulty.sv,$$best) \
	  > $(CHECKS)/decision_latency_faults.log; \
	  status=$$?; grep "^FAIL" $(CHECKS)/decision_latency_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The decision latency check passed the faulty probe."; exit 1; fi; \
	  cases=0; \
	  while IFS= read -r line; do \
	    case "$$line" in *": "*" cycles") ;; *) continue ;; esac; \
	    label="$${line%: * cycles}"; cycles="$${line##*: }"; cycles="$${cycles% cycles}"; cases=$$((cases + 1)); \
	    grep -qxF "FAIL $$label: $$((cycles + 1)) cycles, above $$best" $(CHECKS)/decision_latency_faults.log || \
	      { echo "The decision latency check missed the late decision: $$label"; exit 1; }; \
	  done < $(CHECKS)/decision_latency_clean.txt; \
	  echo "The decision latency check caught the late decision in all $$cases cases, with the limit at $$best cycles."

# R2T ORDER
# The bench's r2t_order run, kept outside the sign-off bench's twelve runs: headers that reach S0
# late must still be decided before an R2T taken with or after their last byte.
# $(call r2t_order_run,OUTPUT_STEM,DESIGN_SOURCES)
define r2t_order_run
rm -rf $(1) && mkdir -p $(1) && \
  $(call rtl_probe_simulation,$(1),$(BENCH_TOP),$(RTL_CELL_MODELS),$(2) $(SRAM_MODEL) $(BENCH_FILES),+test=r2t_order +period_ns=$(CORE_PERIOD_NS),$(CHECK_TIMEOUT)); \
  status=$$?; grep -E "^(R2T |BENCH )" $(1)/sim.log > $(1).txt; cat $(1).txt; \
  grep -qx "BENCH PASS" $(1).txt
endef

r2t-order: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(CHECKS)
	@$(call r2t_order_run,$(CHECKS)/r2t_order,$(DESIGN_FILES))

# A copy of the admission unit lets an R2T into S0 without waiting for the items still in the
# ingress, so that it passes a header taken in the same cycle. The read-slot case must then fail.
R2T_ORDER_FAULTS := tests/cases/r2t_order_faults.sed
r2t-order-fails: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL) $(R2T_ORDER_FAULTS)
	@mkdir -p $(CHECKS)
	@sed -f $(R2T_ORDER_FAULTS) rtl/rxv_admit.sv > $(CHECKS)/rxv_admit_faulty.sv; \
	  ! cmp -s rtl/rxv_admit.sv $(CHECKS)/rxv_admit_faulty.sv || { echo "The fault edit changed nothing."; exit 1; }
	@$(call r2t_order_run,$(CHECKS)/r2t_order_faults,$(filter-out rtl/rxv_admit.sv,$(DESIGN_FILES)) \
	  $(CHECKS)/rxv_admit_faulty.sv) > /dev/null; \
	  grep -q "^R2T in the cycle of the header.s last byte, .*read slot: 0 of 1 " $(CHECKS)/r2t_order_faults.txt || \
	  { cat $(CHECKS)/r2t_order_faults.txt; echo "The R2T order check missed the early R2T."; exit 1; }; \
	  echo "The R2T order check caught the early R2T in the read-slot phase."

# SECOND BENCH BUILD
# The tracker's entry count is a parameter, accepted from 8 to 20. The sign-off bench and its
# mutants build the block as the RTL sets it (12), so this runs the bench's backpressure run with
# the block built with 16 entries, the plan's figure. Its capacity case then expects four complete
# PDUs more than at 12. The run passes on its last line, BENCH PASS.
BENCH_ENTRIES := 16
# $(call bench_entries_run,OUTPUT_STEM,DESIGN_SOURCES)
define bench_entries_run
rm -rf $(1) && mkdir -p $(1) && \
  $(call rtl_probe_simulation,$(1),$(BENCH_TOP),$(RTL_CELL_MODELS),$(2) $(SRAM_MODEL) $(BENCH_FILES),+test=backpressure +period_ns=$(CORE_PERIOD_NS),$(CHECK_TIMEOUT),RXV_TB_PENDING_ENTRIES=$(BENCH_ENTRIES)); \
  status=$$?; grep -E "^(with every output held|ERROR|BENCH )" $(1)/sim.log > $(1).txt; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1).txt)" = "BENCH PASS" ]; then \
    echo "The backpressure run passed with $(BENCH_ENTRIES) tracker entries."; \
  else \
    head -n 20 $(1).txt; echo "FAIL the backpressure run with $(BENCH_ENTRIES) tracker entries (exit $$status)"; false; \
  fi
endef

bench-entries: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(CHECKS)
	@$(call bench_entries_run,$(CHECKS)/bench_entries,$(DESIGN_FILES))

# A copy of the tracker whose count is one bit short at 16 entries: the tracker then never takes a
# record, so the bench must end the run with BENCH FAIL. The same RTL passes every run of the
# sign-off bench, at 12 entries.
BENCH_ENTRIES_FAULTS := tests/cases/tracker_count_faults.patch
bench-entries-fails: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL) $(BENCH_ENTRIES_FAULTS)
	@mkdir -p $(CHECKS)
	@patch -s -o - rtl/rxv_tracker.sv < $(BENCH_ENTRIES_FAULTS) > $(CHECKS)/rxv_tracker_faulty.sv && \
	  ! cmp -s rtl/rxv_tracker.sv $(CHECKS)/rxv_tracker_faulty.sv || { echo "The fault edit changed nothing."; exit 1; }
	@$(call bench_entries_run,$(CHECKS)/bench_entries_faults,$(patsubst rtl/rxv_tracker.sv,$(CHECKS)/rxv_tracker_faulty.sv,$(DESIGN_FILES))) \
	  > $(CHECKS)/bench_entries_faults.log; \
	  status=$$?; tail -n 1 $(CHECKS)/bench_entries_faults.log; \
	  if [ $$status -eq 0 ]; then echo "The second bench build passed the faulty tracker."; exit 1; fi; \
	  grep -q "^BENCH FAIL" $(CHECKS)/bench_entries_faults.txt || \
	    { echo "The faulty run ended without the bench's verdict."; exit 1; }; \
	  echo "The second bench build caught the tracker's short count."

# ADMISSION UNIT TEST
# Run by hand on three seeds of its random traffic, with headers and R2Ts on one tag at any
# distance, outside the own checks. The kit's cell models serve the clock gates.
UNIT_ADMIT_FILES := $(shell cat tests/unit/admit/admit.f)
.PHONY: unit-admit
unit-admit: $(UNIT_ADMIT_FILES) $(RTL_CELL_MODELS)
	@mkdir -p $(CHECKS)
	@for seed in 1 2 3; do \
	  work=$(CHECKS)/unit_admit_$$seed; rm -rf $$work && mkdir -p $$work; \
	  $(call rtl_probe_simulation,$$work,rxv_admit_tb,$(RTL_CELL_MODELS),$(UNIT_ADMIT_FILES),+seed=$$seed +r2t_race,$(CHECK_TIMEOUT)); \
	  if [ $$? -ne 0 ] || ! grep -q "UNIT PASS" $$work/sim.log; then \
	    tail -20 $$work/sim.log; echo "The admission unit test failed on seed $$seed."; exit 1; \
	  fi; echo "The admission unit test passed on seed $$seed."; \
	done

# INGRESS UNIT TEST
# Run by hand on three seeds of each of its tests, outside the own checks. The kit's cell models
# serve the clock gates.
UNIT_INGRESS_FILES := $(shell cat tests/unit/ingress/FILES.f)
UNIT_INGRESS_TESTS := mixed rate_aligned rate_offset rate_lane12 special commands reset
UNIT_INGRESS_SEEDS := 1 2 3
.PHONY: unit-ingress
unit-ingress: $(UNIT_INGRESS_FILES) $(RTL_CELL_MODELS)
	@mkdir -p $(CHECKS)
	@for test in $(UNIT_INGRESS_TESTS); do \
	  for seed in $(UNIT_INGRESS_SEEDS); do \
	    work=$(CHECKS)/unit_ingress_$${test}_$$seed; rm -rf $$work && mkdir -p $$work; \
	    $(call rtl_probe_simulation,$$work,ingress_tb,$(RTL_CELL_MODELS),$(UNIT_INGRESS_FILES),+test=$$test +seed=$$seed,$(CHECK_TIMEOUT)); \
	    if [ $$? -ne 0 ] || ! grep -q "UNIT PASS" $$work/sim.log; then \
	      grep -E "error|UNIT FAIL" $$work/sim.log | head -20; echo "The ingress unit test failed: $$test, seed $$seed."; exit 1; \
	    fi; echo "The ingress unit test passed: $$test, seed $$seed."; \
	  done; \
	done
