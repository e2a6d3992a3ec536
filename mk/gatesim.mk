include tools/gatesim.mk

GATESIM = build/gatesim

# netlists, the top's written from its placed database unless a routed one is given
GATESIM_SLICE_NETLIST ?= build/flow/dcc_slice/final/dcc_slice.v
GATESIM_WALKER_DATABASE ?= build/flow/dcc_walker/results/asap7/dcc_walker/base/3_place.odb
GATESIM_WALKER_NETLIST ?= $(GATESIM)/walker/dcc_walker.v

GATESIM_KIT = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
GATESIM_MACROS = models/ICGx1_ASAP7_75t_L.v models/fakeram7_2048x39.v models/fakeram7_256x256.v \
  models/fakeregfile_128x64.v
GATESIM_LIBRARY = $(GATESIM_KIT) $(GATESIM)/cells.v $(GATESIM_MACROS) tb/dcc_probe_pkg.sv

# $(call gatesim_chains,NETLIST,TOP,FOLDER,BLOCKS)
# The trace runs with every simulation, so that the lengths always come from
# the netlist that is simulated.
define gatesim_chains
mkdir -p $(3)
python3 scripts/gatesim.py chains $(1) --flow-home $(FLOW_HOME) --top $(2) --models $(GATESIM_MACROS) \
  $(addprefix --block ,$(4)) --report $(3)/chains.txt --json $(3)/chains.json --header $(3)/chains.svh
endef

.PHONY: scan-shift scan-shift-slice scan-shift-walker reset-x reset-x-slice reset-x-walker gatesim-cases

$(GATESIM)/cells.v: scripts/gatesim.py $(GATESIM_KIT)
	mkdir -p $(GATESIM)
	python3 scripts/gatesim.py cells --flow-home $(FLOW_HOME) --own models/ICGx1_ASAP7_75t_L.v --output $@

$(GATESIM)/walker/dcc_walker.v: $(GATESIM_WALKER_DATABASE) scripts/gatesim_netlist.tcl
	mkdir -p $(GATESIM)/walker
	$(call pnr_script,scripts/gatesim_netlist.tcl,$(GATESIM)/walker/write_netlist.log,\
	  DATABASE=$(GATESIM_WALKER_DATABASE) NETLIST=$@)

# scan shift through every chain
scan-shift: scan-shift-slice scan-shift-walker

scan-shift-slice: $(GATESIM)/cells.v $(GATESIM_SLICE_NETLIST)
	$(call gatesim_chains,$(GATESIM_SLICE_NETLIST),dcc_slice,$(GATESIM)/slice)
	$(call gate_simulate,$(GATESIM_LIBRARY) $(GATESIM_SLICE_NETLIST) scripts/scan_shift_tb.sv,scan_shift_tb,\
	  $(GATESIM)/slice/scan_shift.log,,$(GATESIM)/slice scripts) || (tail -20 $(GATESIM)/slice/scan_shift.log; false)
	! grep "^FAIL" $(GATESIM)/slice/scan_shift.log
	grep "^scan shift: .*, 0 chains failed$$" $(GATESIM)/slice/scan_shift.log
	grep "^run time" $(GATESIM)/slice/scan_shift.log

scan-shift-walker: $(GATESIM)/cells.v $(GATESIM_SLICE_NETLIST) $(GATESIM_WALKER_NETLIST)
	$(call gatesim_chains,$(GATESIM_SLICE_NETLIST),dcc_slice,$(GATESIM)/walker/slice)
	$(call gatesim_chains,$(GATESIM_WALKER_NETLIST),dcc_walker,$(GATESIM)/walker,\
	  dcc_slice=$(GATESIM)/walker/slice/chains.json)
	$(call gate_simulate,$(GATESIM_LIBRARY) $(GATESIM_SLICE_NETLIST) $(GATESIM_WALKER_NETLIST) scripts/scan_shift_tb.sv,\
	  scan_shift_tb,$(GATESIM)/walker/scan_shift.log,WALKER,$(GATESIM)/walker scripts) \
	  || (tail -20 $(GATESIM)/walker/scan_shift.log; false)
	! grep "^FAIL" $(GATESIM)/walker/scan_shift.log
	grep "^scan shift: .*, 0 chains failed$$" $(GATESIM)/walker/scan_shift.log
	grep "^run time" $(GATESIM)/walker/scan_shift.log

# four-state reset
reset-x: reset-x-slice reset-x-walker

reset-x-slice: $(GATESIM)/cells.v $(GATESIM_SLICE_NETLIST)
	$(call gate_simulate,$(GATESIM_LIBRARY) $(GATESIM_SLICE_NETLIST) scripts/reset_x_tb.sv,reset_x_tb,\
	  $(GATESIM)/slice/reset_x.log,,scripts) || (tail -20 $(GATESIM)/slice/reset_x.log; false)
	! grep "^FAIL" $(GATESIM)/slice/reset_x.log
	grep "^reset x: " $(GATESIM)/slice/reset_x.log
	grep "^reset x: .*, 0 control outputs unknown$$" $(GATESIM)/slice/reset_x.log >/dev/null
	grep "^run time" $(GATESIM)/slice/reset_x.log

reset-x-walker: $(GATESIM)/cells.v $(GATESIM_SLICE_NETLIST) $(GATESIM_WALKER_NETLIST)
	$(call gate_simulate,$(GATESIM_LIBRARY) $(GATESIM_SLICE_NETLIST) $(GATESIM_WALKER_NETLIST) scripts/reset_x_tb.sv,\
	  reset_x_tb,$(GATESIM)/walker/reset_x.log,WALKER,scripts) || (tail -20 $(GATESIM)/walker/reset_x.log; false)
	! grep "^FAIL" $(GATESIM)/walker/reset_x.log
	grep "^reset x: " $(GATESIM)/walker/reset_x.log
	grep "^reset x: .*, 0 control outputs unknown$$" $(GATESIM)/walker/reset_x.log >/dev/null
	grep "^run time" $(GATESIM)/walker/reset_x.log

# Each check must fail on its case, with the failure lines of expected.txt.
gatesim-cases: $(GATESIM)/cells.v
	$(call gatesim_chains,tests/cases/scan_chain_broken/dcc_slice.v,dcc_slice,$(GATESIM)/cases/scan_chain_broken) \
	  > $(GATESIM)/cases/scan_chain_broken/trace.log; test $$? -eq 1
	grep "^FAIL" $(GATESIM)/cases/scan_chain_broken/trace.log | diff tests/cases/scan_chain_broken/expected.txt -
	$(call gatesim_chains,tests/cases/scan_shift_wrong/dcc_slice.v,dcc_slice,$(GATESIM)/cases/scan_shift_wrong) \
	  > $(GATESIM)/cases/scan_shift_wrong/trace.log
	$(call gate_simulate,$(GATESIM_LIBRARY) tests/cases/scan_shift_wrong/dcc_slice.v scripts/scan_shift_tb.sv,\
	  scan_shift_tb,$(GATESIM)/cases/scan_shift_wrong/scan_shift.log,,$(GATESIM)/cases/scan_shift_wrong scripts); \
	  test $$? -eq 1
	grep "^FAIL" $(GATESIM)/cases/scan_shift_wrong/scan_shift.log | diff tests/cases/scan_shift_wrong/expected.txt -
	$(call gate_simulate,$(GATESIM_LIBRARY) tests/cases/reset_x_output/dcc_slice.v scripts/reset_x_tb.sv,\
	  reset_x_tb,$(GATESIM)/cases/reset_x_output/reset_x.log,,scripts); test $$? -eq 1
	grep "^FAIL" $(GATESIM)/cases/reset_x_output/reset_x.log | diff tests/cases/reset_x_output/expected.txt -
	@echo "the chain trace, the scan shift and the reset check fail on their cases as expected"
