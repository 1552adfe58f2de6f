# SYNTHESIS
# $(call synthesize,OUT_DIR)
synthesize = SYNTH_OUT=$(1) DESIGN_TOP=$(DESIGN_TOP) SYNTH_SOURCES="$(DESIGN_FILES)" SYNTH_SDC="$(FUNC_SDC)" \
  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1

# LAYOUT
# $(call layout,SCRIPT,INPUT,OUTPUT_STEM[,MODE][,EXTRA_ENVIRONMENT])
layout = FLOW_IN=$(2) FLOW_OUT=$(3) $(if $(4),MODE=$(4)) $(5) laypnr -exit $(1) > $(3).log 2>&1

# EQUIVALENCE
# The checker refuses inputs reached through a link or lying in its own folder, so it runs in the
# real folder with its inputs one level below. Registers are free rather than paired, because
# synthesis drops register bits that nothing reads, and the run starts from the resets of the
# design description. An x that the reference findings name may take any value.
EQ_LIBS = $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib
EQ_CLOCKS = $(shell jq -r '.clocks | map("'"'"'\(.port)'"'"'") | join(", ")' $(DESIGN_JSON))
EQ_RESETS = $(shell jq -r '[.reset] + .more_resets | map("\(.port): \(if .active == "low" then 0 else 1 end)") | join(", ")' $(DESIGN_JSON))

# $(call equivalence_reference,OUT_DIR)
equivalence_reference = gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(DESIGN_FILES) > $(1)/ref.log 2>&1

# $(call equivalence_job,OUT_DIR)
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst ' ','$(comma) ',$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {$(EQ_RESETS)}"; \
	  echo "reset_cycles: 4"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	    echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(EQ_CLOCKS)]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
endef
comma := ,

# $(call equivalence,OUT_DIR)
equivalence = cd $(1) && eqcheck --config job.yaml > check.log 2>&1
