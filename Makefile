# Manitoba-DCC

SIGNOFF_OUT = build/signoff

include flow/flow.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: ci bench-check early-check slice walker model signoff clean

# everything CI runs, in order; the last line counts the steps
ci:
	bash scripts/ci_steps.sh

bench-check:
	signoff run signoff/dcc_walker.toml --only lock,design,bench --out $(SIGNOFF_OUT)/walker-bench
	signoff run signoff/dcc_slice.toml --only lock,design --out $(SIGNOFF_OUT)/slice-design

slice: slice-place slice-views

walker: walker-place

early-check: slice-place walker-place
	signoff run signoff/dcc_slice.toml --early build/flow/dcc_slice/placed.def --out $(SIGNOFF_OUT)/slice-early
	signoff run signoff/dcc_walker.toml --early build/flow/dcc_walker/placed.def --out $(SIGNOFF_OUT)/walker-early

model:
	$(MAKE) -C model model

clean:
	rm -rf build/flow build/signoff

# unit testbenches, outside CI
UNIT_TRACKER_TESTS = offsets duplicate random bank credits flush cancel reserve reset sends stream hits sendsnoop lookups streak streak_skip

.PHONY: unit unit-encoder unit-slice unit-tracker

unit: unit-encoder unit-slice unit-tracker

unit-encoder:
	$(call simulate,tb/unit/encoder.f,tb_encoder,build/unit/encoder.log,)

unit-slice:
	$(call simulate,tb/unit/slice.f,tb_slice,build/unit/slice.log,)

unit-tracker: $(addprefix unit-tracker-,$(UNIT_TRACKER_TESTS))

unit-tracker-%:
	$(call simulate,tb/unit/order_tracker.f,order_tracker_tb,build/unit/tracker_$*.log,+test=$*)
