include tools/equiv.mk

EQUIV_BUILD = build/equiv

# netlists under proof
EQUIV_SLICE_NETLIST ?= build/flow/dcc_slice/results/asap7/dcc_slice/base/6_final.v
EQUIV_WALKER_DATABASE ?= build/flow/dcc_walker/results/asap7/dcc_walker/base/6_final.odb
EQUIV_WALKER_NETLIST ?= $(EQUIV_BUILD)/dcc_walker/placed/dcc_walker.v

EQUIV_SLICE = $(EQUIV_BUILD)/dcc_slice
EQUIV_WALKER = $(EQUIV_BUILD)/dcc_walker

.PHONY: equiv-slice equiv-walker equiv-walker-paired equiv-case equiv-walker-case equiv-walker-paired-case

# slice
$(EQUIV_SLICE)/synth/dcc_slice.v: $(FLOW_RTL_FILES) constraints/dcc_slice.sdc constraints/dcc_slice.func.sdc tools/synth.tcl
	$(call equiv_synthesize,dcc_slice,constraints/dcc_slice.func.sdc,$(EQUIV_SLICE),$(FLOW_RTL_FILES))

$(EQUIV_SLICE)/ref/ref.v: $(FLOW_RTL_FILES)
	$(call equiv_reference,dcc_slice,$(EQUIV_SLICE),$(FLOW_RTL_FILES),fakeregfile_128x64,,scan_out)

# The scan chains drive scan_out after stitching, where the RTL ties it low,
# so the port is left out of both sides. scan_en is held low.
equiv-slice: $(EQUIV_SLICE)/synth/dcc_slice.v $(EQUIV_SLICE)/ref/ref.v
	$(call equiv_netlist,dcc_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE)/netlist/dcc_slice.v,scan_out)
	$(call equiv_job,$(EQUIV_SLICE),slice,dcc_slice,netlist/dcc_slice.v,fakeregfile_128x64,clk,scan_en)
	$(call equiv_run,$(EQUIV_SLICE),slice,0)

# top
# The slices are black boxes here, compared at their pins.
EQUIV_SLICE_VIEWS ?= build/flow/dcc_slice/final
EQUIV_WALKER_BLOCKS = dcc_slice $(abspath $(EQUIV_SLICE_VIEWS))
EQUIV_WALKER_MEMORIES = fakeram7_2048x39 fakeram7_256x256

$(EQUIV_WALKER)/synth/dcc_walker.v: $(FLOW_RTL_FILES) constraints/dcc_walker.sdc constraints/dcc_walker.func.sdc \
  tools/synth.tcl $(EQUIV_SLICE_VIEWS)/dcc_slice.lef
	$(call equiv_synthesize,dcc_walker,constraints/dcc_walker.func.sdc,$(EQUIV_WALKER),$(FLOW_RTL_FILES),\
	  $(EQUIV_WALKER_BLOCKS))

$(EQUIV_WALKER)/ref/ref.v: $(FLOW_RTL_FILES)
	$(call equiv_reference,dcc_walker,$(EQUIV_WALKER),$(FLOW_RTL_FILES),$(EQUIV_WALKER_MEMORIES),dcc_slice,scan_out)

$(EQUIV_BUILD)/dcc_walker/placed/dcc_walker.v: $(EQUIV_WALKER_DATABASE)
	$(call netlist_from_database,$<,$@)

$(EQUIV_WALKER)/synth/boxed/ladder.txt: $(EQUIV_WALKER)/synth/dcc_walker.v $(EQUIV_WALKER)/ref/ref.v
	$(call equiv_boxed_stages,$(EQUIV_WALKER))

# The reference holds x, from a read of the sequencer's backlog past its end
# among others, and synthesis fills it with any value. The proof takes the
# reference's x as don't-care, or no relation between the registers is found.
equiv-walker: $(EQUIV_WALKER)/synth/boxed/ladder.txt $(EQUIV_WALKER)/ref/ref.v $(EQUIV_WALKER_NETLIST)
	$(call equiv_netlist,dcc_walker,$(EQUIV_WALKER_NETLIST),$(EQUIV_WALKER)/netlist/dcc_walker.v,scan_out)
	$(call equiv_job,$(EQUIV_WALKER),walker,dcc_walker,netlist/dcc_walker.v,$(EQUIV_WALKER_MEMORIES),clk apb_pclk,\
	  scan_en scan_mode,synth/boxed,dont_care)
	$(call equiv_run,$(EQUIV_WALKER),walker,0)

# The routed top against its synthesized netlist, register by register with
# equal names. Where the proof from the RTL gives no answer, this one names
# the registers that differ: on T25 it named the two whose loads the scan
# chains' second stitch had moved.
$(EQUIV_WALKER)/synth/paired/dcc_walker.v: $(EQUIV_WALKER)/synth/dcc_walker.v
	$(call equiv_netlist,dcc_walker,$<,$@,scan_out)

equiv-walker-paired: $(EQUIV_WALKER)/synth/paired/dcc_walker.v $(EQUIV_WALKER)/ref/ref.v $(EQUIV_WALKER_NETLIST)
	$(call equiv_netlist,dcc_walker,$(EQUIV_WALKER_NETLIST),$(EQUIV_WALKER)/netlist/dcc_walker.v,scan_out)
	$(call equiv_paired_job,$(EQUIV_WALKER),paired,dcc_walker,synth/paired/dcc_walker.v,netlist/dcc_walker.v,\
	  $(EQUIV_WALKER_MEMORIES),clk apb_pclk,scan_en scan_mode)
	$(call equiv_run,$(EQUIV_WALKER),paired,0)

# The proof must find the slice's netlist with one gate changed unequal.
equiv-case: $(EQUIV_SLICE)/synth/dcc_slice.v $(EQUIV_SLICE)/ref/ref.v
	$(call equiv_netlist,dcc_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE)/case/dcc_slice.v,scan_out)
	python3 tests/cases/equiv_bad/change_gate.py $(EQUIV_SLICE)/case/dcc_slice.v $(EQUIV_SLICE)/case/changed.v
	$(call equiv_job,$(EQUIV_SLICE),case,dcc_slice,case/changed.v,fakeregfile_128x64,clk,scan_en)
	$(call equiv_run,$(EQUIV_SLICE),case,1)
	@echo "the proof fails on tests/cases/equiv_bad as expected"

# The same for the top, with the buffer of one output port inverted.
equiv-walker-case: $(EQUIV_WALKER)/synth/boxed/ladder.txt $(EQUIV_WALKER)/ref/ref.v $(EQUIV_WALKER_NETLIST)
	$(call equiv_netlist,dcc_walker,$(EQUIV_WALKER_NETLIST),$(EQUIV_WALKER)/case/dcc_walker.v,scan_out)
	python3 tests/cases/equiv_bad/change_gate.py $(EQUIV_WALKER)/case/dcc_walker.v $(EQUIV_WALKER)/case/changed.v
	$(call equiv_job,$(EQUIV_WALKER),case,dcc_walker,case/changed.v,$(EQUIV_WALKER_MEMORIES),clk apb_pclk,\
	  scan_en scan_mode,synth/boxed,dont_care)
	$(call equiv_run,$(EQUIV_WALKER),case,1)
	@echo "the top's proof fails on tests/cases/equiv_bad as expected"

# The paired proof must find the top's netlist with one gate's input moved
# to another register unequal.
equiv-walker-paired-case: $(EQUIV_WALKER)/synth/paired/dcc_walker.v $(EQUIV_WALKER)/ref/ref.v $(EQUIV_WALKER_NETLIST)
	$(call equiv_netlist,dcc_walker,$(EQUIV_WALKER_NETLIST),$(EQUIV_WALKER)/case/dcc_walker.v,scan_out)
	python3 tests/cases/equiv_bad/swap_load.py $(EQUIV_WALKER)/case/dcc_walker.v $(EQUIV_WALKER)/case/swapped.v
	$(call equiv_paired_job,$(EQUIV_WALKER),paired_case,dcc_walker,synth/paired/dcc_walker.v,case/swapped.v,\
	  $(EQUIV_WALKER_MEMORIES),clk apb_pclk,scan_en scan_mode)
	$(call equiv_run,$(EQUIV_WALKER),paired_case,1)
	@echo "the top's paired proof fails on tests/cases/equiv_bad as expected"
