.PHONY: integration integration-run integration-pins integration-ports integration-chains integration-cases \
  pin-map-case top-ports-case integration-doc slice-budgets-doc bus-plan-doc doc-fragments-case

# figures for GPU integration, from the routed top
INTEGRATION = build/integration
INTEGRATION_RESULTS ?= build/flow/dcc_walker/results/asap7/dcc_walker/base
INTEGRATION_DEF ?= build/flow/dcc_walker/final/dcc_walker.def
INTEGRATION_NETLIST ?= build/flow/dcc_walker/final/dcc_walker.v
INTEGRATION_SLICE_VIEWS ?= build/flow/dcc_slice/final
INTEGRATION_MEMORIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_2048x39.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib

# Every table names the run that made the layout, so the run must be given,
# for example INTEGRATION_RUN="T10, commit 13dc777".
INTEGRATION_RUN ?=

integration: integration-pins integration-ports integration-chains

integration-run:
	@test -n "$(INTEGRATION_RUN)" || (echo "FAIL INTEGRATION_RUN does not name the layout's run"; false)

integration-pins: integration-run
	mkdir -p $(INTEGRATION)
	python3 scripts/pin_map.py $(INTEGRATION_DEF) --run "$(INTEGRATION_RUN)" --output $(INTEGRATION)/pin_map.rst

# $(call top_ports,CORNER)
top_ports = FLOW_HOME=$(FLOW_HOME) CORNER=$(1) DESIGN_DATA=$(INTEGRATION_RESULTS)/6_final.odb \
  SPEF=$(INTEGRATION_RESULTS)/6_final.spef SDC=constraints/dcc_walker.func.sdc RUN="$(INTEGRATION_RUN)" \
  TABLE=$(INTEGRATION)/ports_$(1).rst LIBERTY="$(INTEGRATION_MEMORIES) $(INTEGRATION_SLICE_VIEWS)/dcc_slice_$(1).lib"

# one corner a session
integration-ports: integration-run
	mkdir -p $(INTEGRATION)
	$(call pnr_script,scripts/top_ports.tcl,$(INTEGRATION)/ports_slow.log,$(call top_ports,slow))
	$(call pnr_script,scripts/top_ports.tcl,$(INTEGRATION)/ports_fast.log,$(call top_ports,fast))
	grep -h -e "^ports of" -e "^clock" -e "^slack" -e "^registers" $(INTEGRATION)/ports_slow.log \
	  $(INTEGRATION)/ports_fast.log

# chain lengths of the routed netlists
integration-chains:
	$(call gatesim_chains,$(INTEGRATION_SLICE_VIEWS)/dcc_slice.v,dcc_slice,$(INTEGRATION)/chains/slice)
	$(call gatesim_chains,$(INTEGRATION_NETLIST),dcc_walker,$(INTEGRATION)/chains,\
	  dcc_slice=$(INTEGRATION)/chains/slice/chains.json)

# tables of the documents
# Each fragment in doc/generated is one table, written only from a clean run
# and named for the run of the layout it was measured on.
DOC_GENERATED = doc/generated
doc_fragments = python3 scripts/doc_fragments.py $(1) --run "$(INTEGRATION_RUN)" --target $(2)

integration-doc: integration
	$(call doc_fragments,tables,integration-doc) $(INTEGRATION)/pin_map.rst --script scripts/pin_map.py \
	  --folder $(DOC_GENERATED) --table "Die outline=outline" --table "Signal pins by edge=pins_by_edge" \
	  --table "Signal pins by group=pins_by_group" --table "Supply pins=supply_pins"
	$(call doc_fragments,tables,integration-doc) $(INTEGRATION)/ports_slow.rst --script scripts/top_ports.tcl \
	  --folder $(DOC_GENERATED) --table "Port delays=port_delays" --table "Clocks at SS=clocks_slow" \
	  --table "Slack at SS=slack_slow" --table "Port registers at SS=port_registers_slow"
	$(call doc_fragments,tables,integration-doc) $(INTEGRATION)/ports_fast.rst --script scripts/top_ports.tcl \
	  --folder $(DOC_GENERATED) --skip "Port delays" --table "Clocks at FF=clocks_fast" \
	  --table "Slack at FF=slack_fast" --table "Port registers at FF=port_registers_fast"
	$(call doc_fragments,chains,integration-doc) $(INTEGRATION)/chains/chains.txt --script "scripts/gatesim.py chains" \
	  --band 0:23 --band 24:34 --band 35 --output $(DOC_GENERATED)/scan_chains.rst

# The slice's own constraints are read back by the timer, so that the table
# shows the budgets as timed and not as written in the SDC's variables.
SLICE_BUDGETS_DB ?= $(INTEGRATION_RESULTS)/6_final.odb

slice-budgets-doc: integration-run
	$(MAKE) --no-print-directory slice-budgets BUDGET_TOP_DB=$(SLICE_BUDGETS_DB)
	mkdir -p build/doc
	$(call metrics_script,scripts/slice_sdc_delays.tcl,build/doc/slice_sdc_delays.log,FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_DATA=$(METRICS_SLICE_DB) SDC=constraints/dcc_slice.func.sdc WRITTEN=build/doc/dcc_slice.func.sdc \
	  LIBERTY="$(METRICS_SLICE_MACROS)")
	$(call doc_fragments,budgets,slice-budgets-doc) build/metrics/slice_budgets.txt --script scripts/slice_budgets.py \
	  --sdc build/doc/dcc_slice.func.sdc --script scripts/slice_sdc_delays.tcl --groups "$(BUDGET_GROUPS)" \
	  --output $(DOC_GENERATED)/slice_budgets.rst

# The latencies come from the bench on the RTL, which the simulate macro runs
# with seed 1. They are named by seed and by the last commit that changed the
# RTL, bench or models, so a later commit of documents leaves the name alone.
bus-plan-doc: integration-run bus-routes latency-check
	git diff --quiet HEAD -- rtl tb models || (echo "FAIL rtl, tb or models differ from the commit"; false)
	$(call doc_fragments,routes,bus-plan-doc) build/metrics/bus_routes.txt --script scripts/bus_routes.py \
	  --output $(DOC_GENERATED)/bus_routes.rst
	python3 scripts/doc_fragments.py latency $(LATENCY_DIR)/workload.log --target bus-plan-doc \
	  --run "workload, seed 1, commit $$(git log -1 --format=%h -- rtl tb models)" --script "the testbench (make latency-check)" \
	  --output $(DOC_GENERATED)/slice_latency.rst

# Each script must fail on its bad input in tests/cases.
integration-cases: pin-map-case top-ports-case doc-fragments-case

pin-map-case:
	mkdir -p $(INTEGRATION)/cases
	python3 scripts/pin_map.py tests/cases/pin_map_bad/misplaced.def --run case \
	  --output $(INTEGRATION)/cases/misplaced.rst > $(INTEGRATION)/cases/misplaced.log; test $$? -eq 1
	diff tests/cases/pin_map_bad/misplaced.txt $(INTEGRATION)/cases/misplaced.log
	python3 scripts/pin_map.py tests/cases/pin_map_bad/unparsed.def --run case \
	  --output $(INTEGRATION)/cases/unparsed.rst > $(INTEGRATION)/cases/unparsed.log; test $$? -eq 1
	diff tests/cases/pin_map_bad/unparsed.txt $(INTEGRATION)/cases/unparsed.log
	test ! -e $(INTEGRATION)/cases/misplaced.rst -a ! -e $(INTEGRATION)/cases/unparsed.rst
	@echo "pin_map fails on tests/cases/pin_map_bad as expected"

# The written constraints line differs between versions of the timer, so
# only the start of an unparsed line is compared.
top-ports-case:
	mkdir -p $(INTEGRATION)/cases
	$(call metrics_case,scripts/top_ports.tcl,$(INTEGRATION)/cases/top_ports.log,FLOW_HOME=$(FLOW_HOME) \
	  CORNER=slow LEFS="$(METRICS_CASE_LEFS)" DESIGN_DATA=tests/cases/top_ports_bad/placed.def \
	  SPEF=tests/cases/top_ports_bad/routed.spef SDC=tests/cases/top_ports_bad/case.sdc RUN=case \
	  TABLE=$(INTEGRATION)/cases/top_ports.rst)
	grep "^FAIL" $(INTEGRATION)/cases/top_ports.log | sed 's/\(unparsed line in the constraints as loaded\): .*/\1/' \
	  | diff tests/cases/top_ports_bad/expected.txt -
	test ! -e $(INTEGRATION)/cases/top_ports.rst
	@echo "top_ports fails on tests/cases/top_ports_bad as expected"

DOC_CASES = $(INTEGRATION)/cases/doc_fragments

doc-fragments-case:
	rm -rf $(DOC_CASES)
	mkdir -p $(DOC_CASES)
	python3 scripts/doc_fragments.py tables tests/cases/doc_fragments_bad/tables.rst --run "T2, commit 0000000" \
	  --target case --script case --folder $(DOC_CASES) --table "Die outline=outline" \
	  --table "Supply pins=supply_pins" > $(DOC_CASES)/tables.log; test $$? -eq 1
	python3 scripts/doc_fragments.py chains tests/cases/doc_fragments_bad/chains.txt --run case --target case \
	  --script case --band 0:23 --band 24:34 --output $(DOC_CASES)/chains.rst > $(DOC_CASES)/chains.log; test $$? -eq 1
	python3 scripts/doc_fragments.py budgets tests/cases/doc_fragments_bad/budgets.txt --run case --target case \
	  --script case --sdc tests/cases/doc_fragments_bad/budgets.sdc --script case --groups "$(BUDGET_GROUPS)" \
	  --output $(DOC_CASES)/budgets.rst > $(DOC_CASES)/budgets.log; test $$? -eq 1
	python3 scripts/doc_fragments.py budgets tests/cases/doc_fragments_bad/budgets_estimated.txt --run case \
	  --target case --script case --sdc tests/cases/doc_fragments_bad/budgets.sdc --script case \
	  --groups "$(BUDGET_GROUPS)" --output $(DOC_CASES)/budgets_estimated.rst > $(DOC_CASES)/budgets_estimated.log; \
	  test $$? -eq 1
	cat $(DOC_CASES)/tables.log $(DOC_CASES)/chains.log $(DOC_CASES)/budgets.log $(DOC_CASES)/budgets_estimated.log \
	  | diff tests/cases/doc_fragments_bad/expected.txt -
	test -z "$$(ls $(DOC_CASES)/*.rst 2>/dev/null)"
	@echo "doc_fragments fails on tests/cases/doc_fragments_bad as expected"
