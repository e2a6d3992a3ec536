SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 8

# $(call synthesize,TOP,SDC,NETLIST,REPORTS,FILES,BLOCKS)
# BLOCKS pairs each hardened block with the folder of its views.
define synthesize
mkdir -p $(dir $(3)) $(4)
FLOW_HOME=$(FLOW_HOME) $(SYNTH_EXE) tools/synth.tcl top $(1) sdc $(2) netlist $(3) reports $(4) \
  threads $(TOOL_THREADS) files "$(5)" blocks "$(6)" > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; false)
grep -h "FLOW-040\|ERROR" $(4)/synth.log || true
cat $(4)/summary.txt
endef

# $(call pnr_script,SCRIPT,LOG,VARIABLES)
# VARIABLES go to the script's environment.
define pnr_script
$(3) $(PNR_EXE) -exit $(1) > $(2) 2>&1 || (tail -20 $(2); false)
endef

# $(call simulate,LIST,TOP,LOG,ARGUMENTS)
# A run passes when the simulator exits 0 and the log has no error line.
define simulate
mkdir -p $(dir $(3))
$(SIM_EXE) sim -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps $(4) > $(3) 2>&1 || (tail -20 $(3); false)
! grep -E "^(ERROR|FAIL)|failed with|Assertion failed" $(3)
endef
