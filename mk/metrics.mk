include tools/metrics.mk

.PHONY: metrics-slice metrics-walker metrics-cases flat-timing slice-budgets bus-routes bus-routes-case \
  metrics-slice-utilization metrics-slice-slvt metrics-slice-clock metrics-walker-slvt metrics-walker-clock \
  metrics-utilization-case metrics-slvt-case metrics-clock-case metrics-clock-spread-case flat-timing-case \
  slice-budgets-case metrics-walker-clock-fast

METRICS_SLICE_RESULTS ?= build/flow/dcc_slice/results/asap7/dcc_slice/base
METRICS_WALKER_RESULTS ?= build/flow/dcc_walker/results/asap7/dcc_walker/base
METRICS_SLICE_VIEWS ?= build/flow/dcc_slice/final
METRICS_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
METRICS_LEF = $(FLOW_HOME)/platforms/asap7/lef
METRICS_SLICE_MACROS = $(METRICS_LIB)/fakeregfile_128x64.lib
METRICS_WALKER_MACROS = $(METRICS_LIB)/fakeram7_2048x39.lib $(METRICS_LIB)/fakeram7_256x256.lib
METRICS_CASE_LEFS = $(METRICS_LEF)/asap7_tech_1x_201209.lef $(METRICS_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(METRICS_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef

# limits, in percent
# The slice core is sized at 56% utilization, and the port registers may sit
# 5% of the period from the mean clock arrival. The bound on all registers
# is twice that window.
METRICS_UTILIZATION_LIMIT = 56
METRICS_SLVT_LIMIT = 25
METRICS_PORT_SKEW_PCT = 5
METRICS_REGISTER_SKEW_PCT = 10
# The copies of the slice meet at their lanes: the clock plan allows their
# clock pins 15 ps apart at either corner (doc/specification.rst).
METRICS_MACRO_SPREAD_PS = 15

# slice
METRICS_SLICE_PLACED ?= $(METRICS_SLICE_RESULTS)/3_place.odb
METRICS_SLICE_DB ?= $(METRICS_SLICE_RESULTS)/6_final.odb
METRICS_SLICE_SPEF ?= $(METRICS_SLICE_RESULTS)/6_final.spef

metrics-slice: metrics-slice-utilization metrics-slice-slvt metrics-slice-clock

metrics-slice-utilization:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_utilization.tcl,build/metrics/slice_utilization.log,\
	  DESIGN_DATA=$(METRICS_SLICE_PLACED) UTILIZATION_LIMIT=$(METRICS_UTILIZATION_LIMIT))

metrics-slice-slvt:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_slvt.tcl,build/metrics/slice_slvt.log,\
	  DESIGN_DATA=$(METRICS_SLICE_DB) SLVT_LIMIT=$(METRICS_SLVT_LIMIT))

metrics-slice-clock:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_clock.tcl,build/metrics/slice_clock.log,\
	  DESIGN_DATA=$(METRICS_SLICE_DB) SPEF=$(METRICS_SLICE_SPEF) SDC=constraints/dcc_slice.func.sdc CLOCK=clk \
	  LIBERTY="$(METRICS_SLICE_MACROS)" PORT_SKEW_PCT=$(METRICS_PORT_SKEW_PCT) \
	  REGISTER_SKEW_PCT=$(METRICS_REGISTER_SKEW_PCT))

# top, at its latest stage after the clock tree
# Before routing, the parasitics are estimated from the placement.
METRICS_WALKER_DB ?= $(lastword $(wildcard $(addprefix $(METRICS_WALKER_RESULTS)/,4_cts.odb 5_route.odb 6_final.odb)))
METRICS_WALKER_SPEF ?= $(if $(filter %6_final.odb,$(METRICS_WALKER_DB)),$(METRICS_WALKER_RESULTS)/6_final.spef)

metrics-walker: metrics-walker-slvt metrics-walker-clock metrics-walker-clock-fast

metrics-walker-slvt:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_slvt.tcl,build/metrics/walker_slvt.log,\
	  DESIGN_DATA=$(METRICS_WALKER_DB) SLVT_LIMIT=$(METRICS_SLVT_LIMIT))

metrics-walker-clock:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_clock.tcl,build/metrics/walker_clock.log,\
	  DESIGN_DATA=$(METRICS_WALKER_DB) SPEF=$(METRICS_WALKER_SPEF) SDC=constraints/dcc_walker.func.sdc CLOCK=clk \
	  LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_slow.lib" \
	  PORT_SKEW_PCT=$(METRICS_PORT_SKEW_PCT) REGISTER_SKEW_PCT=$(METRICS_REGISTER_SKEW_PCT) \
	  MACRO_SPREAD_PS=$(METRICS_MACRO_SPREAD_PS))

# the same at FF, with the slice's fast view
metrics-walker-clock-fast:
	mkdir -p build/metrics
	$(call metrics_script,scripts/metrics_clock.tcl,build/metrics/walker_clock_fast.log,\
	  DESIGN_DATA=$(METRICS_WALKER_DB) SPEF=$(METRICS_WALKER_SPEF) SDC=constraints/dcc_walker.func.sdc CLOCK=clk \
	  CORNER=fast LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_fast.lib" \
	  PORT_SKEW_PCT=$(METRICS_PORT_SKEW_PCT) REGISTER_SKEW_PCT=$(METRICS_REGISTER_SKEW_PCT) \
	  MACRO_SPREAD_PS=$(METRICS_MACRO_SPREAD_PS))

# flat timing across the levels
# Until the top is routed, its netlist and estimated parasitics are written
# from its placement, and before its clock tree the clocks stay ideal.
FLAT_TOP_STAGE ?= $(if $(wildcard $(METRICS_WALKER_RESULTS)/6_final.spef),routed,placed)
FLAT_SLICE_NETLIST ?= $(METRICS_SLICE_RESULTS)/6_final.v
FLAT_SLICE_SPEF ?= $(METRICS_SLICE_SPEF)
FLAT_SLICES = u_slice0 u_slice1 u_slice2 u_slice3
FLAT_SDC ?= constraints/dcc_walker.func.sdc
ifeq ($(FLAT_TOP_STAGE),routed)
FLAT_TOP_NETLIST ?= $(METRICS_WALKER_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(METRICS_WALKER_RESULTS)/6_final.spef
FLAT_TOP_PARASITICS = extracted
FLAT_CLOCKS ?= propagated
else
FLAT_TOP_DB ?= $(METRICS_WALKER_RESULTS)/3_place.odb
FLAT_TOP_PLACED = build/metrics/flat/dcc_walker_$(basename $(notdir $(FLAT_TOP_DB)))
FLAT_TOP_NETLIST ?= $(FLAT_TOP_PLACED).v
FLAT_TOP_SPEF ?= $(FLAT_TOP_PLACED).spef
FLAT_TOP_PARASITICS = estimated from the placement in $(FLAT_TOP_DB) (top not routed, no extracted SPEF)
FLAT_CLOCKS ?= $(if $(findstring 3_place,$(FLAT_TOP_DB)),ideal,propagated)

$(FLAT_TOP_PLACED).spef: $(FLAT_TOP_DB) scripts/flat_placed_top.tcl scripts/metrics_common.tcl
	mkdir -p build/metrics/flat
	$(call metrics_script,scripts/flat_placed_top.tcl,$(FLAT_TOP_PLACED).log,\
	  DESIGN_DATA=$(FLAT_TOP_DB) NETLIST=$(FLAT_TOP_PLACED).v SPEF_OUT=$@ \
	  LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_slow.lib")

$(FLAT_TOP_PLACED).v: $(FLAT_TOP_PLACED).spef
endif

# $(call flat_timing,CORNER,SDC,LOG)
flat_timing = CORNER=$(1) TOP=dcc_walker TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  TOP_PARASITICS="$(FLAT_TOP_PARASITICS)" BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) BLOCK_SPEF=$(FLAT_SLICE_SPEF) \
  BLOCK_INSTANCES="$(FLAT_SLICES)" SDC=$(2) CLOCKS=$(FLAT_CLOCKS) REPORT=$(3:.log=.rpt) \
  LIBERTY="$(METRICS_SLICE_MACROS) $(METRICS_WALKER_MACROS)"

# setup at SS, hold at FF and hold at SS, one corner a session, all run
# before a miss fails; a miss passes only where the pending list names it
FLAT_PENDING ?= signoff/pending
flat-timing: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	mkdir -p build/metrics/flat
	$(call metrics_script,scripts/flat_timing.tcl,build/metrics/flat/setup_slow.log,\
	  $(call flat_timing,slow,$(FLAT_SDC),build/metrics/flat/setup_slow.log)); setup=$$?; \
	  $(call metrics_script,scripts/flat_timing.tcl,build/metrics/flat/hold_fast.log,\
	  $(call flat_timing,fast,$(FLAT_SDC),build/metrics/flat/hold_fast.log)); hold=$$?; \
	  $(call metrics_script,scripts/flat_timing.tcl,build/metrics/flat/hold_slow.log,\
	  SIDE=min $(call flat_timing,slow,$(FLAT_SDC),build/metrics/flat/hold_slow.log)) || hold=1; \
	  if [ $$setup -ne 0 ] && grep -q "^flat_timing_setup " $(FLAT_PENDING); then \
	    echo "listed: the setup miss is pending as flat_timing_setup"; setup=0; fi; \
	  if [ $$hold -ne 0 ] && grep -q "^flat_timing_hold " $(FLAT_PENDING); then \
	    echo "listed: the hold miss is pending as flat_timing_hold"; hold=0; fi; \
	  test $$setup -eq 0 -a $$hold -eq 0

# port budgets of the slice in the top's placement, at SS
BUDGET_TOP_DB ?= $(METRICS_WALKER_RESULTS)/3_place.odb
BUDGET_CLOCKS ?= $(if $(findstring 3_place,$(BUDGET_TOP_DB)),ideal,propagated)
# A routed top (6_final.odb) is timed with the SPEF beside it, a placed one
# with wires estimated from its placement.
BUDGET_TOP_SPEF ?= $(if $(findstring 6_final.odb,$(BUDGET_TOP_DB)),$(BUDGET_TOP_DB:.odb=.spef))
BUDGET_WIRES = $(if $(BUDGET_TOP_SPEF),extracted,estimated)
BUDGET_GROUPS = rd_* wr_* cr_* snp_* rpt_* rst disp_* slot_free_* scan_*
# slice pins whose paths are also reported both ways, by name
BUDGET_TRACE_PINS ?=

# wire length and layers of the slices' channels in the routed top
BUS_ROUTES_DEF ?= build/flow/dcc_walker/final/dcc_walker.def

bus-routes:
	mkdir -p build/metrics
	python3 scripts/bus_routes.py $(BUS_ROUTES_DEF) > build/metrics/bus_routes.txt; status=$$?; \
	  cat build/metrics/bus_routes.txt; test $$status -eq 0

slice-budgets:
	mkdir -p build/metrics/budgets
	$(call metrics_script,scripts/slice_ports.tcl,build/metrics/budgets/ports.log,\
	  DESIGN_DATA=$(BUDGET_TOP_DB) SPEF=$(BUDGET_TOP_SPEF) SDC=constraints/dcc_walker.func.sdc CLOCK=clk \
	  CLOCKS=$(BUDGET_CLOCKS) CORNER=slow $(if $(BUDGET_TRACE_PINS),TRACE_PINS="$(BUDGET_TRACE_PINS)") \
	  BLOCK=dcc_slice PORT_GROUPS="$(BUDGET_GROUPS)" TABLE=build/metrics/budgets/ports.tsv \
	  PATHS=build/metrics/budgets/paths.rpt LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_slow.lib")
	$(call metrics_script,scripts/slice_ports.tcl,build/metrics/budgets/ports_fast.log,\
	  DESIGN_DATA=$(BUDGET_TOP_DB) SPEF=$(BUDGET_TOP_SPEF) SDC=constraints/dcc_walker.func.sdc CLOCK=clk \
	  CLOCKS=$(BUDGET_CLOCKS) CORNER=fast $(if $(BUDGET_TRACE_PINS),TRACE_PINS="$(BUDGET_TRACE_PINS)") \
	  BLOCK=dcc_slice PORT_GROUPS="$(BUDGET_GROUPS)" TABLE=build/metrics/budgets/ports_fast.tsv \
	  PATHS=build/metrics/budgets/paths_fast.rpt LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_fast.lib")
	python3 scripts/slice_budgets.py --table build/metrics/budgets/ports.tsv --groups "$(BUDGET_GROUPS)" \
	  --early-table build/metrics/budgets/ports_fast.tsv --early-source "$(BUDGET_TOP_DB) at FF" \
	  --config signoff/dcc_slice.toml --source "$(BUDGET_TOP_DB) at SS" --clocks $(BUDGET_CLOCKS) \
	  --wires $(BUDGET_WIRES) \
	  --text build/metrics/slice_budgets.txt --toml build/metrics/slice_budgets.toml

# Each check must fail on its bad input in tests/cases.
metrics-cases: metrics-utilization-case metrics-slvt-case metrics-clock-case metrics-clock-spread-case \
  flat-timing-case slice-budgets-case bus-routes-case hold-margins-case

metrics-utilization-case:
	mkdir -p build/metrics/cases
	$(call metrics_case,scripts/metrics_utilization.tcl,build/metrics/cases/utilization.log,\
	  LEFS="$(METRICS_CASE_LEFS)" DESIGN_DATA=tests/cases/metrics_utilization_bad/placed.def \
	  UTILIZATION_LIMIT=$(METRICS_UTILIZATION_LIMIT))
	grep "^FAIL" build/metrics/cases/utilization.log | diff tests/cases/metrics_utilization_bad/expected.txt -
	@echo "metrics_utilization fails on tests/cases/metrics_utilization_bad as expected"

metrics-slvt-case:
	mkdir -p build/metrics/cases
	$(call metrics_case,scripts/metrics_slvt.tcl,build/metrics/cases/slvt.log,\
	  LEFS="$(METRICS_CASE_LEFS)" DESIGN_DATA=tests/cases/metrics_slvt_bad/placed.def SLVT_LIMIT=$(METRICS_SLVT_LIMIT))
	grep "^FAIL" build/metrics/cases/slvt.log | diff tests/cases/metrics_slvt_bad/expected.txt -
	@echo "metrics_slvt fails on tests/cases/metrics_slvt_bad as expected"

metrics-clock-case:
	mkdir -p build/metrics/cases
	$(call metrics_case,scripts/metrics_clock.tcl,build/metrics/cases/clock.log,\
	  LEFS="$(METRICS_CASE_LEFS)" DESIGN_DATA=tests/cases/metrics_clock_bad/placed.def \
	  SDC=tests/cases/metrics_clock_bad/case.sdc CLOCK=clk PORT_SKEW_PCT=$(METRICS_PORT_SKEW_PCT) \
	  REGISTER_SKEW_PCT=$(METRICS_REGISTER_SKEW_PCT))
	grep "^FAIL" build/metrics/cases/clock.log | diff tests/cases/metrics_clock_bad/expected.txt -
	@echo "metrics_clock fails on tests/cases/metrics_clock_bad as expected"

# two copies of one memory, one on the root and one behind five buffers
metrics-clock-spread-case:
	mkdir -p build/metrics/cases
	$(call metrics_case,scripts/metrics_clock.tcl,build/metrics/cases/clock_spread.log,\
	  LEFS="$(METRICS_CASE_LEFS) $(METRICS_LEF)/fakeram7_256x256.lef" \
	  DESIGN_DATA=tests/cases/metrics_clock_spread_bad/placed.def SDC=tests/cases/metrics_clock_spread_bad/case.sdc \
	  CLOCK=clk LIBERTY=$(METRICS_LIB)/fakeram7_256x256.lib PORT_SKEW_PCT=$(METRICS_PORT_SKEW_PCT) \
	  REGISTER_SKEW_PCT=$(METRICS_REGISTER_SKEW_PCT) MACRO_SPREAD_PS=$(METRICS_MACRO_SPREAD_PS))
	grep "^FAIL" build/metrics/cases/clock_spread.log | diff tests/cases/metrics_clock_spread_bad/expected.txt -
	@echo "metrics_clock fails on tests/cases/metrics_clock_spread_bad as expected"

# The bad input is a setup uncertainty that no path can meet, on the same
# netlists and parasitics as flat-timing.
flat-timing-case: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	mkdir -p build/metrics/cases
	$(call metrics_case,scripts/flat_timing.tcl,build/metrics/cases/flat.log,\
	  $(call flat_timing,slow,tests/cases/metrics_flat_bad/func.sdc,build/metrics/cases/flat.log))
	grep "^FAIL" build/metrics/cases/flat.log | sed 's/-[0-9.]* ps/NEGATIVE ps/' \
	  | diff tests/cases/metrics_flat_bad/expected.txt -
	@echo "flat_timing fails on tests/cases/metrics_flat_bad as expected"
	$(call metrics_case,scripts/flat_timing.tcl,build/metrics/cases/flat_hold.log,\
	  SIDE=min $(call flat_timing,slow,tests/cases/metrics_flat_hold_bad/func.sdc,build/metrics/cases/flat_hold.log))
	grep "^FAIL" build/metrics/cases/flat_hold.log | sed 's/-[0-9.]* ps/NEGATIVE ps/' \
	  | diff tests/cases/metrics_flat_hold_bad/expected.txt -
	@echo "flat_timing fails on tests/cases/metrics_flat_hold_bad as expected"

bus-routes-case:
	mkdir -p build/metrics/cases
	python3 scripts/bus_routes.py tests/cases/bus_routes_bad/no_slices.def > build/metrics/cases/bus_routes.log; \
	  test $$? -eq 1
	grep -q "^FAIL no units or no slice nets" build/metrics/cases/bus_routes.log
	@echo "bus_routes fails on tests/cases/bus_routes_bad as expected"

slice-budgets-case:
	mkdir -p build/metrics/cases
	python3 scripts/slice_budgets.py --table tests/cases/metrics_budgets_bad/ports.tsv --groups "$(BUDGET_GROUPS)" \
	  --early-table tests/cases/metrics_budgets_bad/ports.tsv --early-source tests/cases/metrics_budgets_bad --config signoff/dcc_slice.toml --source tests/cases/metrics_budgets_bad --clocks ideal --wires estimated --text build/metrics/cases/budgets.txt \
	  --toml build/metrics/cases/budgets.toml > build/metrics/cases/budgets.log 2>&1; test $$? -eq 1
	grep "^FAIL" build/metrics/cases/budgets.log | diff tests/cases/metrics_budgets_bad/expected.txt -
	@echo "slice_budgets fails on tests/cases/metrics_budgets_bad as expected"

# where repair put the cells of a traced path: which of STAGE_CELLS stand in
# the database saved after each stage of STAGE_DATABASES
STAGE_DATABASES ?= $(METRICS_WALKER_RESULTS)/4_cts.odb $(METRICS_WALKER_RESULTS)/5_1_grt.odb \
  $(METRICS_WALKER_RESULTS)/5_route.odb
STAGE_CELLS ?=

.PHONY: cells-by-stage
cells-by-stage:
	@test -n "$(STAGE_CELLS)" || (echo "FAIL STAGE_CELLS names no cell"; false)
	mkdir -p build/metrics/stages
	@for database in $(STAGE_DATABASES); do \
	  DATABASE=$$database CELLS="$(STAGE_CELLS)" $(PNR_EXE) -exit scripts/cells_by_stage.tcl \
	    > build/metrics/stages/$$(basename $$database .odb).log 2>&1 \
	    || { tail -3 build/metrics/stages/$$(basename $$database .odb).log; exit 1; }; \
	  grep -e "present\|absent\|^cells_by_stage\|^FAIL" build/metrics/stages/$$(basename $$database .odb).log; \
	done

# delay cells by cause and clock groups of the routed levels, reported
.PHONY: hold-causes clock-groups

hold-causes:
	mkdir -p build/metrics
	$(call metrics_script,scripts/hold_causes.tcl,build/metrics/slice_hold_causes.log,\
	  DATABASE=$(METRICS_SLICE_DB) DETAIL=build/metrics/slice_hold_cells.tsv)
	$(call metrics_script,scripts/hold_causes.tcl,build/metrics/walker_hold_causes.log,\
	  DATABASE=$(METRICS_WALKER_RESULTS)/6_final.odb DETAIL=build/metrics/walker_hold_cells.tsv)

CLOCK_GROUPS_SLICE = DESIGN_DATA=$(METRICS_SLICE_DB) SPEF=$(METRICS_SLICE_SPEF) SDC=constraints/dcc_slice.func.sdc \
  CLOCK=clk LIBERTY="$(METRICS_SLICE_MACROS)"
CLOCK_GROUPS_WALKER = DESIGN_DATA=$(METRICS_WALKER_RESULTS)/6_final.odb SPEF=$(METRICS_WALKER_RESULTS)/6_final.spef \
  SDC=constraints/dcc_walker.func.sdc CLOCK=clk

clock-groups:
	mkdir -p build/metrics
	$(call metrics_script,scripts/clock_groups.tcl,build/metrics/slice_clock_groups_slow.log,\
	  $(CLOCK_GROUPS_SLICE) CORNER=slow)
	$(call metrics_script,scripts/clock_groups.tcl,build/metrics/slice_clock_groups_fast.log,\
	  $(CLOCK_GROUPS_SLICE) CORNER=fast)
	$(call metrics_script,scripts/clock_groups.tcl,build/metrics/walker_clock_groups_slow.log,\
	  $(CLOCK_GROUPS_WALKER) CORNER=slow LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_slow.lib")
	$(call metrics_script,scripts/clock_groups.tcl,build/metrics/walker_clock_groups_fast.log,\
	  $(CLOCK_GROUPS_WALKER) CORNER=fast LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_fast.lib")

# hold per endpoint as each level's own timing reads it (its database,
# extracted wires and constraints, the slices by their views) against flat
# timing across both levels, at SS and FF, after routing; a report, in
# build/metrics/margins/hold_margins.txt
MARGINS = build/metrics/margins
MARGINS_SLICE = DESIGN_DATA=$(METRICS_SLICE_RESULTS)/6_final.odb SPEF=$(METRICS_SLICE_RESULTS)/6_final.spef \
  SDC=constraints/dcc_slice.func.sdc LIBERTY="$(METRICS_SLICE_MACROS)" SIDE=min
MARGINS_WALKER = DESIGN_DATA=$(METRICS_WALKER_RESULTS)/6_final.odb SPEF=$(METRICS_WALKER_RESULTS)/6_final.spef \
  SDC=constraints/dcc_walker.func.sdc SIDE=min
hold-margins: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
	mkdir -p $(MARGINS)
	for corner in slow fast; do \
	  $(call metrics_script,scripts/endpoint_slack.tcl,$(MARGINS)/slice_$$corner.log,\
	    CORNER=$$corner OUT=$(MARGINS)/slice_$$corner.txt $(MARGINS_SLICE)) || exit 1; \
	  $(call metrics_script,scripts/endpoint_slack.tcl,$(MARGINS)/walker_$$corner.log,\
	    CORNER=$$corner OUT=$(MARGINS)/walker_$$corner.txt $(MARGINS_WALKER) \
	    LIBERTY="$(METRICS_WALKER_MACROS) $(METRICS_SLICE_VIEWS)/dcc_slice_$$corner.lib") || exit 1; \
	  $(call metrics_script,scripts/flat_timing.tcl,$(MARGINS)/flat_$$corner.log,\
	    SIDE=min ENDPOINTS_OUT=$(MARGINS)/flat_$$corner.txt \
	    $(call flat_timing,$$corner,$(FLAT_SDC),$(MARGINS)/flat_$$corner.log)) || exit 1; \
	done
	rm -f $(MARGINS)/hold_margins.txt
	for corner in slow fast; do \
	  python3 scripts/hold_margins.py --level $(MARGINS)/walker_$$corner.txt --flat $(MARGINS)/flat_$$corner.txt \
	    --margin $(HOLD_MARGIN_WALKER) --title "dcc_walker, hold at $$corner" >> $(MARGINS)/hold_margins.txt || exit 1; \
	  python3 scripts/hold_margins.py --level $(MARGINS)/slice_$$corner.txt --flat $(MARGINS)/flat_$$corner.txt \
	    --copies "$(FLAT_SLICES)" --margin $(HOLD_MARGIN_SLICE) --title "dcc_slice, hold at $$corner" \
	    >> $(MARGINS)/hold_margins.txt || exit 1; \
	done
	cat $(MARGINS)/hold_margins.txt

HOLD_MARGIN_WALKER = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/dcc_walker/config.mk)
HOLD_MARGIN_SLICE = $(shell sed -n 's/^export HOLD_SLACK_MARGIN = //p' flow/dcc_slice/config.mk)

.PHONY: hold-margins hold-margins-case
hold-margins-case:
	mkdir -p build/metrics/cases
	python3 scripts/hold_margins.py --level tests/cases/hold_margins_bad/level.txt \
	  --flat tests/cases/hold_margins_bad/level.txt --margin 8 --title case > build/metrics/cases/hold_margins.log 2>&1; \
	  test $$? -eq 1
	grep "^FAIL" build/metrics/cases/hold_margins.log | diff tests/cases/hold_margins_bad/expected.txt -
	@echo "hold_margins fails on tests/cases/hold_margins_bad as expected"
