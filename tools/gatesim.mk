GATESIM_THREADS ?= 2
GATESIM_TIMEOUT ?= 1200

# $(call gate_simulate,FILES,TOP,LOG,DEFINES,INCLUDES)
# A netlist run in four states from X, with the cells' timing blocks off. The
# exit status is the simulator's (124 after GATESIM_TIMEOUT seconds), so that
# a case can expect a failure, and the log ends with the run time.
define gate_simulate
(mkdir -p $(dir $(3)); start=$$(date +%s); \
timeout $(GATESIM_TIMEOUT) $(SIM_EXE) sim $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify \
  --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
  $(addprefix +define+,$(4)) $(addprefix +incdir+,$(5)) > $(3) 2>&1; status=$$?; \
echo "run time $$(($$(date +%s) - start)) s" >> $(3); exit $$status)
endef
