# NETLIST SIMULATION
# $(call netlist_simulation,WORK_DIR,TOP,MODEL_FILES,SOURCE_FILES,TIMEOUT_S)
# The run starts from X in four states, with the cells' timing paths and checks off, because the
# netlist has no delays to annotate. Models are libraries, so their unused cells never become tops.
# The simulator exits 1 on $error, and the timeout ends a run that hangs.
netlist_simulation = timeout $(5) poppy sim -nospecify --timescale 1ns/1ps \
  --threads $(THREADS) --build-threads $(THREADS) --top $(2) +incdir+$(1) \
  $(foreach model,$(3),-v $(model)) $(4) > $(1)/sim.log 2>&1

# RTL SIMULATION WITH A PROBE
# $(call rtl_probe_simulation,WORK_DIR,TOP,MODEL_FILES,SOURCE_FILES,PLUSARGS,TIMEOUT_S[,DEFINES])
# The testbench runs on the RTL in four states, with the probe among the sources, where its bind
# statement places it. The kit's cell models serve the instantiated clock gates, with their timing
# checks off. Each NAME=VALUE of DEFINES is a macro for every source.
rtl_probe_simulation = timeout $(6) poppy sim -nospecify --timescale 1ns/1ps \
  --threads $(THREADS) --build-threads $(THREADS) --top $(2) $(foreach define,$(7),-D $(define)) \
  $(foreach model,$(3),-v $(model)) $(4) $(5) > $(1)/sim.log 2>&1
