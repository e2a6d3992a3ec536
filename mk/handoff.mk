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
$(call pnr_script,scripts/handoff_physical.tcl,$(HANDOFF)/logs/$(1)/physical.log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb RULES=$(HANDOFF_RULES) HANDOFF=$(HANDOFF)/$(1) \
  THREADS=$(HANDOFF_THREADS))
cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
cp $(call handoff_results,$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb
endef

# $(call handoff_sdc,LEVEL,MODE,MACROS)
# The mean clock arrival is measured at SS and FF, as in the flow.
define handoff_sdc
$(call pnr_script,scripts/handoff_sdc.tcl,$(HANDOFF)/logs/$(1)/sdc_$(2).log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)/$(1)_rc0.spef \
  CORNERS="slow fast" CONSTRAINTS=constraints/$(1).$(2).sdc SDC=$(HANDOFF)/$(1)/$(1).$(2).sdc \
  THREADS=$(HANDOFF_THREADS) $(3))
endef

# $(call handoff_liberty,LEVEL,CORNER,MACROS)
define handoff_liberty
mkdir -p $(HANDOFF)/work/$(1)
$(call pnr_script,scripts/handoff_liberty.tcl,$(HANDOFF)/logs/$(1)/liberty_$(2).log,\
  DESIGN=$(1) DATABASE=$(call handoff_results,$(1))/6_final.odb SPEF=$(HANDOFF)/$(1)/$(1)_rc0.spef \
  CORNER=$(2) SDC=$(HANDOFF)/$(1)/$(1).func.sdc VIEW_SDC=$(HANDOFF)/work/$(1)/view_$(2).sdc \
  LIBERTY=$(HANDOFF)/$(1)/$(1)_$(2).lib THREADS=$(HANDOFF_THREADS) $(3))
endef

.PHONY: handoff handoff-slice handoff-walker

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
