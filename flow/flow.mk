include tools/tools.mk

FLOW_RTL_FILES = rtl/dcc_pkg.sv $(filter-out rtl/dcc_pkg.sv,$(sort $(wildcard rtl/*.v rtl/*.sv)))
FLOW_PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef

# DFFHQx4 has no scan twin. The platform's own bars are repeated, because a
# list given to make replaces them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7*

# After placement, hold repair may use the delay cells (HB1xp67 to HB4xp67),
# which the bar on *xp* takes. The bar is written out by first letter
# without them.
FLOW_DONT_USE_ROUTE = *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7*

FLOW_SLICE_LEFS = $(FLOW_PLATFORM_LEF)/asap7_tech_1x_201209.lef $(FLOW_PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(FLOW_PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(FLOW_PLATFORM_LEF)/fakeregfile_128x64.lef
FLOW_WALKER_LEFS = $(filter-out %fakeregfile_128x64.lef,$(FLOW_SLICE_LEFS)) $(FLOW_PLATFORM_LEF)/fakeram7_2048x39.lef \
  $(FLOW_PLATFORM_LEF)/fakeram7_256x256.lef build/flow/dcc_slice/final/dcc_slice.lef

# $(call run_flow,DESIGN,LEFS)
# The stock flow starts from our netlist, so make is told with -o that its
# own synthesis results are up to date, and everything after them is cleared
# first. The placed design is then written as DEF and as a picture, and held
# to the floorplan rules.
define run_flow
rm -rf build/flow/$(1)/results build/flow/$(1)/logs build/flow/$(1)/reports build/flow/$(1)/objects
mkdir -p build/flow/$(1)/results/asap7/$(1)/base
cp build/flow/$(1)/synth/$(1).v build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v
echo "source $(abspath constraints/$(1).flow.sdc)" > build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/flow/$(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(abspath build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.v) \
  -o $(abspath build/flow/$(1)/results/asap7/$(1)/base/1_2_yosys.sdc) \
  place
$(call pnr_script,flow/write_def.tcl,build/flow/$(1)/write_def.log,\
  RESULTS=build/flow/$(1)/results/asap7/$(1)/base DEF=build/flow/$(1)/placed.def)
LEFS="$(2)" DEF=build/flow/$(1)/placed.def PICTURE=build/flow/$(1)/placed.png QT_QPA_PLATFORM=offscreen \
  openroad -no_init -no_splash -exit flow/picture.tcl > build/flow/$(1)/picture.log 2>&1 \
  || (tail -20 build/flow/$(1)/picture.log; false)
LEFS="$(2)" DEF=build/flow/$(1)/placed.def RULES=flow/$(1)/floorplan.rules CONFIG=flow/$(1)/config.mk \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
endef

# $(call flow_stage,DESIGN,STEPS)
# Each stage after placement starts from the database that the one before
# saved. The rules below keep that order, so the stock flow is run through
# its do- steps, which check nothing.
define flow_stage
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath build/flow/$(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE_ROUTE)" $(2)
endef

# A stage is redone only when an input's content changes. make asks again
# whenever an input is newer than the target; each recipe then compares the
# inputs with the stamp written when the target was last made
# (scripts/stamp.sh), and touches the target when they are the same. Each
# stamp lies beside its target, so a stage whose folder is cleared is redone.
# $(call same_inputs,TARGET,INPUTS) is non-empty when nothing changed.
same_inputs = $(shell sh scripts/stamp.sh same $(1) $(2))
# $(call keep_stage,TARGET)
keep_stage = touch $(1) && echo "$(1): inputs unchanged, kept"
# $(call stamp_stage,TARGET,INPUTS), the last line of each recipe
stamp_stage = sh scripts/stamp.sh save $(1) $(2)

# $(call slice_view,CORNER)
define slice_view
$(call pnr_script,flow/views.tcl,build/flow/dcc_slice/views/$(1).log,\
  DESIGN=dcc_slice CORNER=$(1) MEMORIES=fakeregfile_128x64 VIEW_SDC=constraints/dcc_slice.func.sdc \
  DATABASE=build/flow/dcc_slice/results/asap7/dcc_slice/base/3_place.odb VIEWS=build/flow/dcc_slice/views)
endef

# $(call slice_final_view,CORNER)
define slice_final_view
$(call pnr_script,flow/views.tcl,build/flow/dcc_slice/final/$(1).log,\
  DESIGN=dcc_slice CORNER=$(1) MEMORIES=fakeregfile_128x64 VIEW_SDC=constraints/dcc_slice.func.sdc \
  DATABASE=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef VIEWS=build/flow/dcc_slice/final)
endef

.PHONY: slice-synth slice-place slice-views slice-cts slice-grt slice-route slice-gds slice-final-views \
  walker-synth walker-place walker-cts walker-grt walker-route walker-gds walker-final check-floorplan-case \
  stamp-case

# slice
slice-synth: build/flow/dcc_slice/synth/dcc_slice.v

# The slice is rebuilt only when its own RTL changes, since a rebuilt GDS
# needs the slice's sign-off again before the top's.
SLICE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/dcc_slice.json'))['files']))")

build/flow/dcc_slice/synth/dcc_slice.v: $(SLICE_RTL_FILES) constraints/dcc_slice.sdc constraints/dcc_slice.func.sdc tools/synth.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),\
	  $(call synthesize,dcc_slice,constraints/dcc_slice.func.sdc,$@,build/flow/dcc_slice/synth,$(FLOW_RTL_FILES)))
	$(call stamp_stage,$@,$^)

slice-place: build/flow/dcc_slice/placed.def

build/flow/dcc_slice/placed.def: build/flow/dcc_slice/synth/dcc_slice.v $(wildcard flow/dcc_slice/*) \
  $(wildcard flow/*.tcl) constraints/dcc_slice.sdc constraints/dcc_slice.flow.sdc scripts/check_floorplan.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call run_flow,dcc_slice,$(FLOW_SLICE_LEFS)))
	$(call stamp_stage,$@,$^)

slice-views: build/flow/dcc_slice/views/dcc_slice.lef

define slice_views
mkdir -p build/flow/dcc_slice/views
$(call slice_view,fast)
$(call slice_view,typical)
$(call slice_view,slow)
endef

build/flow/dcc_slice/views/dcc_slice.lef: build/flow/dcc_slice/placed.def constraints/dcc_slice.func.sdc flow/views.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(slice_views))
	$(call stamp_stage,$@,$^)

SLICE_RESULTS = build/flow/dcc_slice/results/asap7/dcc_slice/base

slice-cts: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/4_cts.odb: build/flow/dcc_slice/placed.def tools/cts_estimates.tcl flow/clock_wires.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_slice,do-cts))
	$(call stamp_stage,$@,$^)

slice-grt: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb tools/route_estimates.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_slice,do-5_1_grt))
	$(call stamp_stage,$@,$^)

slice-route: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_slice,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
	$(call stamp_stage,$@,$^)

slice-gds: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/5_route.odb
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_slice,do-finish do-gds))
	$(call stamp_stage,$@,$^)

slice-final-views: build/flow/dcc_slice/final/dcc_slice.lef

define slice_final_views
mkdir -p build/flow/dcc_slice/final
$(call slice_final_view,fast)
$(call slice_final_view,typical)
$(call slice_final_view,slow)
cp $(SLICE_RESULTS)/6_final.v build/flow/dcc_slice/final/dcc_slice.v
cp $(SLICE_RESULTS)/6_final.def build/flow/dcc_slice/final/dcc_slice.def
cp $(SLICE_RESULTS)/6_final.spef build/flow/dcc_slice/final/dcc_slice.spef
cp $(SLICE_RESULTS)/6_final.gds build/flow/dcc_slice/final/dcc_slice.gds
endef

# The views are written from the routed database, its parasitics and its
# netlist, which the stage beside the GDS writes; their content is hashed too.
SLICE_FINAL_INPUTS = $(addprefix $(SLICE_RESULTS)/6_final,.odb .spef .v .def)

build/flow/dcc_slice/final/dcc_slice.lef: $(SLICE_RESULTS)/6_final.gds constraints/dcc_slice.func.sdc flow/views.tcl
	$(if $(call same_inputs,$@,$^ $(SLICE_FINAL_INPUTS)),$(call keep_stage,$@),$(slice_final_views))
	$(call stamp_stage,$@,$^ $(SLICE_FINAL_INPUTS))

# top
walker-synth: build/flow/dcc_walker/synth/dcc_walker.v

# The slice's timing views are written with its LEF, and read with it.
SLICE_VIEW_LIBS = $(addprefix build/flow/dcc_slice/final/dcc_slice_,slow.lib typical.lib fast.lib)

build/flow/dcc_walker/synth/dcc_walker.v: $(FLOW_RTL_FILES) constraints/dcc_walker.sdc constraints/dcc_walker.func.sdc \
  tools/synth.tcl build/flow/dcc_slice/final/dcc_slice.lef
	$(if $(call same_inputs,$@,$^ $(SLICE_VIEW_LIBS)),$(call keep_stage,$@),\
	  $(call synthesize,dcc_walker,constraints/dcc_walker.func.sdc,$@,build/flow/dcc_walker/synth,$(FLOW_RTL_FILES),\
	  dcc_slice $(abspath build/flow/dcc_slice/final)))
	$(call stamp_stage,$@,$^ $(SLICE_VIEW_LIBS))

walker-place: build/flow/dcc_walker/placed.def

build/flow/dcc_walker/placed.def: build/flow/dcc_walker/synth/dcc_walker.v build/flow/dcc_slice/final/dcc_slice.lef \
  $(wildcard flow/dcc_walker/*) $(wildcard flow/*.tcl) constraints/dcc_walker.sdc constraints/dcc_walker.flow.sdc \
  scripts/check_floorplan.tcl
	$(if $(call same_inputs,$@,$^ $(SLICE_VIEW_LIBS)),$(call keep_stage,$@),$(call run_flow,dcc_walker,$(FLOW_WALKER_LEFS)))
	$(call stamp_stage,$@,$^ $(SLICE_VIEW_LIBS))

WALKER_RESULTS = build/flow/dcc_walker/results/asap7/dcc_walker/base

walker-cts: $(WALKER_RESULTS)/4_cts.odb

$(WALKER_RESULTS)/4_cts.odb: build/flow/dcc_walker/placed.def tools/cts_estimates.tcl flow/clock_wires.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_walker,do-cts))
	$(call stamp_stage,$@,$^)

walker-grt: $(WALKER_RESULTS)/5_1_grt.odb

$(WALKER_RESULTS)/5_1_grt.odb: $(WALKER_RESULTS)/4_cts.odb tools/route_estimates.tcl
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_walker,do-5_1_grt))
	$(call stamp_stage,$@,$^)

walker-route: $(WALKER_RESULTS)/5_route.odb

$(WALKER_RESULTS)/5_route.odb: $(WALKER_RESULTS)/5_1_grt.odb
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_walker,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))
	$(call stamp_stage,$@,$^)

walker-gds: $(WALKER_RESULTS)/6_final.gds

# The slice's GDS is merged into the top's here.
$(WALKER_RESULTS)/6_final.gds: $(WALKER_RESULTS)/5_route.odb build/flow/dcc_slice/final/dcc_slice.gds
	$(if $(call same_inputs,$@,$^),$(call keep_stage,$@),$(call flow_stage,dcc_walker,do-finish do-gds))
	$(call stamp_stage,$@,$^)

walker-final: build/flow/dcc_walker/final/dcc_walker.def

define walker_final
mkdir -p build/flow/dcc_walker/final
cp $(WALKER_RESULTS)/6_final.v build/flow/dcc_walker/final/dcc_walker.v
cp $(WALKER_RESULTS)/6_final.spef build/flow/dcc_walker/final/dcc_walker.spef
cp $(WALKER_RESULTS)/6_final.gds build/flow/dcc_walker/final/dcc_walker.gds
cp $(WALKER_RESULTS)/6_final.def build/flow/dcc_walker/final/dcc_walker.def
endef

WALKER_FINAL_INPUTS = $(addprefix $(WALKER_RESULTS)/6_final,.v .spef .def)

build/flow/dcc_walker/final/dcc_walker.def: $(WALKER_RESULTS)/6_final.gds
	$(if $(call same_inputs,$@,$^ $(WALKER_FINAL_INPUTS)),$(call keep_stage,$@),$(walker_final))
	$(call stamp_stage,$@,$^ $(WALKER_FINAL_INPUTS))

# The floorplan check must fail on a placement that breaks each of its rules.
check-floorplan-case:
	mkdir -p build/flow/check_case
	LEFS="$(filter-out %_SL_1x_220121a.lef,$(FLOW_SLICE_LEFS))" DEF=tests/cases/floorplan_bad/placed.def \
	  RULES=tests/cases/floorplan_bad/floorplan.rules CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/flow/check_case/check.log 2>&1; \
	  test $$? -eq 1
	grep "^FAIL" build/flow/check_case/check.log | diff tests/cases/floorplan_bad/expected.txt -
	@echo "check_floorplan fails on tests/cases/floorplan_bad as expected"
	LEFS="$(filter-out %_SL_1x_220121a.lef,$(FLOW_SLICE_LEFS))" DEF=tests/cases/outline_bad/placed.def \
	  RULES=tests/cases/outline_bad/floorplan.rules CONFIG=tests/cases/outline_bad/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > build/flow/check_case/outline.log 2>&1; \
	  test $$? -eq 1
	grep "^FAIL" build/flow/check_case/outline.log | diff tests/cases/outline_bad/expected.txt -
	@echo "check_floorplan fails on tests/cases/outline_bad as expected"

# The content stamp must read a changed input, and a missing stamp, as a
# change, and a newer date alone as none.
stamp-case:
	rm -rf build/flow/stamp_case && mkdir -p build/flow/stamp_case
	cp tests/cases/stamp_input/input.txt build/flow/stamp_case/input.txt
	echo made > build/flow/stamp_case/target
	test -z "$$(sh scripts/stamp.sh same build/flow/stamp_case/target build/flow/stamp_case/input.txt)"
	sh scripts/stamp.sh save build/flow/stamp_case/target build/flow/stamp_case/input.txt
	touch build/flow/stamp_case/input.txt
	test "$$(sh scripts/stamp.sh same build/flow/stamp_case/target build/flow/stamp_case/input.txt)" = same
	echo changed >> build/flow/stamp_case/input.txt
	test -z "$$(sh scripts/stamp.sh same build/flow/stamp_case/target build/flow/stamp_case/input.txt)"
	rm build/flow/stamp_case/input.txt
	test -z "$$(sh scripts/stamp.sh same build/flow/stamp_case/target build/flow/stamp_case/input.txt)"
	@echo "stamp.sh reads a missing stamp, a changed input and a missing input as changes, and a newer date alone as none"
