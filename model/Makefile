build := ../build/model
threads := 4
limit := 300

messages_faults := 1 2 3 4 5 6 7
pipeline_faults := 1 2 3 4 5 6 7 8 9 10 11
fault_runs := $(addprefix messages_fault,$(messages_faults)) $(addprefix pipeline_fault,$(pipeline_faults))

.PHONY: model messages pipeline faults

model: messages pipeline faults

# $(1) model, $(2) run name, $(3) sed script for the constants
define generate
	mkdir -p $(build)
	sed -e '$(3)' $(1).m > $(build)/$(2).m
	rumur --threads $(threads) --deadlock-detection stuck $(build)/$(2).m -o $(build)/$(2).c
	cc -O2 -mcx16 -o $(build)/$(2) $(build)/$(2).c -lpthread
endef

define check
	$(call generate,$(1),$(2),$(3))
	timeout $(limit) $(build)/$(2) > $(build)/$(2).log; status=$$?; \
	grep -E 'states,|not hit|failed|error' $(build)/$(2).log | grep -v thread | sed 's/^\s*/$(2): /'; \
	exit $$status
endef

# a seeded fault must stop the checker on a failed property within the limit
define expect_failure
	$(call generate,$(1),$(2),s/^  FAULT: 0;/  FAULT: $(3);/)
	timeout $(limit) $(build)/$(2) > $(build)/$(2).log; test $$? -eq 1
	grep -m1 -E 'Assertion failed|invariant .* failed|deadlock' $(build)/$(2).log | sed 's/^\s*/$(2): /'
endef

messages:
	$(call check,rebuild_messages,messages_entry1,s/^  TRACKER_ENTRIES: .*;/  TRACKER_ENTRIES: 1;/)
	$(call check,rebuild_messages,messages_entry2,s/^  TRACKER_ENTRIES: .*;/  TRACKER_ENTRIES: 2;/)

pipeline:
	$(call check,snoop_pipeline,pipeline_pops,s/^  FOREIGN_LINE: .*;/  FOREIGN_LINE: false;/)
	$(call check,snoop_pipeline,pipeline_foreign,s/^  FOREIGN_LINE: .*;/  FOREIGN_LINE: true;/)

faults:
	$(MAKE) --no-print-directory -j4 -Otarget threads=1 $(fault_runs)

messages_fault%:
	$(call expect_failure,rebuild_messages,$@,$*)

pipeline_fault%:
	$(call expect_failure,snoop_pipeline,$@,$*)
