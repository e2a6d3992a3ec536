HANDOFF = build/handoff
HANDOFF_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_SCRIPTS = scripts/handoff_common.tcl

# The hand-off is written from whatever routed database build/flow holds,
# and never runs the flow itself.
handoff_results = build/flow/$(1)/results/asap7/$(1)/base

HANDOFF_SLICE_MACROS = MEMORIES=fakeregfile_128x64
HANDOFF_WALKER_MACROS = MEMORIES="fakeram7_2048x39 fakeram7_256x256" BLOCKS="dcc_slice $(HANDOFF)/dcc_slice"

# views of one level; the parasitics, netlists, GDS and database come with
# the abstract
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.lef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=.%.sdc))

# $(call handoff_physical,LEVEL)
define handoff_physical
mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(call handoff_results,$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb
$(call pnr_script,scripts/handoff_physical.tcl,$(HANDOFF)/logs/$(1)/physical.log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb RULES=$(HANDOFF_RULES) HANDOFF=$(HANDOFF)/$(1) \
  THREADS=$(HANDOFF_THREADS))
endef

# $(call handoff_sdc,LEVEL,MODE,MACROS)
# The mean clock arrival is measured at SS and FF, as in the flow.
define handoff_sdc
$(call pnr_script,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1)/sdc_$(2).log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)/$(1)_rc0.spef \
  CORNERS="slow fast" CONSTRAINTS=constraints/$(1).$(2).sdc SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS) $(3))
endef

# $(call handoff_liberty,LEVEL,CORNER,MACROS)
define handoff_liberty
mkdir -p $(HANDOFF)/work/$(1)
$(call pnr_script,scripts/handoff_liberty.tcl,$(HANDOFF)/logs/$(1)/liberty_$(2).log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)/$(1)_rc0.spef \
  CORNER=$(2) SDC=$(HANDOFF)/$(1)/$(1).func.sdc VIEW_SDC=$(HANDOFF)/work/$(1)/view_$(2).sdc \
  LIBERTY=$(HANDOFF)/$(1)/$(1)_$(2).lib FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS) $(3))
endef

.PHONY: handoff handoff-slice handoff-walker handoff-readback handoff-readback-slice handoff-readback-walker \
  handoff-readback-case

# time of each step
handoff: handoff-slice handoff-walker
	@for log in $(HANDOFF)/logs/*/*.log; do \
	  printf "%-40s %s\n" "$$log" "$$(grep -h '^run time' $$log || echo 'no run time')"; \
	done

# slice
handoff-slice: $(call handoff_views,dcc_slice)

$(HANDOFF)/dcc_slice/dcc_slice.lef: $(call handoff_results,dcc_slice)/6_final.odb scripts/handoff_physical.tcl \
  $(HANDOFF_SCRIPTS)
	$(call handoff_physical,dcc_slice)

$(HANDOFF)/dcc_slice/dcc_slice.%.sdc: $(HANDOFF)/dcc_slice/dcc_slice.lef constraints/dcc_slice.%.sdc \
  constraints/dcc_slice.sdc scripts/handoff_sdc.tcl
	$(call handoff_sdc,dcc_slice,$*,$(HANDOFF_SLICE_MACROS))

$(HANDOFF)/dcc_slice/dcc_slice_%.lib: $(HANDOFF)/dcc_slice/dcc_slice.func.sdc scripts/handoff_liberty.tcl
	$(call handoff_liberty,dcc_slice,$*,$(HANDOFF_SLICE_MACROS))

# top, timed with the slice's shipped views
handoff-walker: $(call handoff_views,dcc_walker)

$(HANDOFF)/dcc_walker/dcc_walker.lef: $(call handoff_results,dcc_walker)/6_final.odb scripts/handoff_physical.tcl \
  $(HANDOFF_SCRIPTS)
	$(call handoff_physical,dcc_walker)

$(HANDOFF)/dcc_walker/dcc_walker.%.sdc: $(HANDOFF)/dcc_walker/dcc_walker.lef constraints/dcc_walker.%.sdc \
  constraints/dcc_walker.sdc scripts/handoff_sdc.tcl $(HANDOFF)/dcc_slice/dcc_slice_slow.lib \
  $(HANDOFF)/dcc_slice/dcc_slice_fast.lib
	$(call handoff_sdc,dcc_walker,$*,$(HANDOFF_WALKER_MACROS))

$(HANDOFF)/dcc_walker/dcc_walker_%.lib: $(HANDOFF)/dcc_walker/dcc_walker.func.sdc scripts/handoff_liberty.tcl \
  $(HANDOFF)/dcc_slice/dcc_slice_%.lib
	$(call handoff_liberty,dcc_walker,$*,$(HANDOFF_WALKER_MACROS))

# read-back
# $(call readback,LEVEL,PART,FOLDER,LOG,VARIABLES)
# Runs one part of the read-back, shows its lines and leaves its exit
# status in $$status, all on one shell line for the test that follows.
define readback
PART=$(2) DESIGN=$(1) HANDOFF=$(3) RULES=$(HANDOFF_RULES) FLOW_HOME=$(FLOW_HOME) THREADS=$(HANDOFF_THREADS) $(5) \
  $(if $(filter layout,$(2)),openroad,sta) -no_init -no_splash -exit scripts/readback.tcl > $(4) 2>&1; \
  status=$$?; grep -v -e '^Warning 1212' -e '^\[INFO' $(4)
endef

# A part passes only where the script says so on its own line, so that a
# crash or a Tcl error that still exits 0 is never a pass.
readback_passes = test $$status -eq 0 && grep -q "^readback $(1) $(2): passes$$" $(3)

HANDOFF_SLICE_LEFS = $(FLOW_SLICE_LEFS)
HANDOFF_WALKER_LEFS = $(filter-out %/dcc_slice.lef,$(FLOW_WALKER_LEFS))

handoff-readback: handoff-readback-slice handoff-readback-walker

handoff-readback-slice:
	mkdir -p $(HANDOFF)/readback
	$(call readback,dcc_slice,layout,$(HANDOFF)/dcc_slice,$(HANDOFF)/readback/dcc_slice_layout.log,\
	  LEFS="$(HANDOFF_SLICE_LEFS)" FLOORPLAN=flow/dcc_slice/floorplan.rules); \
	  $(call readback_passes,dcc_slice,layout,$(HANDOFF)/readback/dcc_slice_layout.log)
	$(call readback,dcc_slice,timing,$(HANDOFF)/dcc_slice,$(HANDOFF)/readback/dcc_slice_timing.log,\
	  $(HANDOFF_SLICE_MACROS) REPORT=$(HANDOFF)/readback/dcc_slice_paths.rpt); \
	  $(call readback_passes,dcc_slice,timing,$(HANDOFF)/readback/dcc_slice_timing.log)

handoff-readback-walker:
	mkdir -p $(HANDOFF)/readback
	$(call readback,dcc_walker,layout,$(HANDOFF)/dcc_walker,$(HANDOFF)/readback/dcc_walker_layout.log,\
	  $(HANDOFF_WALKER_MACROS) LEFS="$(HANDOFF_WALKER_LEFS)" FLOORPLAN=flow/dcc_walker/floorplan.rules); \
	  $(call readback_passes,dcc_walker,layout,$(HANDOFF)/readback/dcc_walker_layout.log)
	$(call readback,dcc_walker,timing,$(HANDOFF)/dcc_walker,$(HANDOFF)/readback/dcc_walker_timing.log,\
	  $(HANDOFF_WALKER_MACROS) REPORT=$(HANDOFF)/readback/dcc_walker_paths.rpt); \
	  $(call readback_passes,dcc_walker,timing,$(HANDOFF)/readback/dcc_walker_timing.log)

# The read-back must fail on the slice's hand-off with a view left out,
# nets dropped from the parasitics, a constraint file that sources another
# and one that names a missing pin, and a pin taken off and one moved in
# the abstract. Each part must exit 1 with exactly the expected faults.
HANDOFF_CASE = $(HANDOFF)/case

handoff-readback-case: $(call handoff_views,dcc_slice)
	rm -rf $(HANDOFF_CASE)
	python3 tests/cases/readback_bad/break_handoff.py $(HANDOFF)/dcc_slice $(HANDOFF_CASE)/dcc_slice
	$(call readback,dcc_slice,layout,$(HANDOFF_CASE)/dcc_slice,$(HANDOFF_CASE)/layout.log,\
	  LEFS="$(HANDOFF_SLICE_LEFS)" FLOORPLAN=flow/dcc_slice/floorplan.rules) > /dev/null; test $$status -eq 1
	$(call readback,dcc_slice,timing,$(HANDOFF_CASE)/dcc_slice,$(HANDOFF_CASE)/timing.log,\
	  $(HANDOFF_SLICE_MACROS) REPORT=$(HANDOFF_CASE)/paths.rpt) > /dev/null; test $$status -eq 1
	grep -q "^readback dcc_slice layout: [0-9]* failed$$" $(HANDOFF_CASE)/layout.log
	grep -q "^readback dcc_slice timing: [0-9]* failed$$" $(HANDOFF_CASE)/timing.log
	cat $(HANDOFF_CASE)/layout.log $(HANDOFF_CASE)/timing.log | grep "^FAIL" | diff tests/cases/readback_bad/expected.txt -
	@echo "the read-back fails on tests/cases/readback_bad as expected"
