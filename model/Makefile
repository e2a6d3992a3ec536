build := ../build/model
threads := 4
limit := 600

messages_faults := 1 2 3 4 5 6 7
pipeline_faults := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
fault_runs := $(addprefix messages_fault,$(messages_faults)) $(addprefix pipeline_fault,$(pipeline_faults))

.PHONY: model messages pipeline faults pipeline_block pipeline_foreign pipeline_line pipeline_lines pipeline_records pipeline_streak

model: messages pipeline faults

set = s/^  $(1): .*;/  $(1): $(2);/;
unreached = /cover "$(1)"/d;

# Configurations of the pipeline model. A cover point that a configuration
# cannot reach with its sizes is deleted from that configuration's copy.
block := $(call set,NIBBLE_COUNT,1) $(call set,FOREIGN_SNOOPS,false) \
  $(call unreached,dispatch write held by a tracker hit) $(call unreached,merge refused for want of a record) \
  $(call unreached,merge joins a record) $(call unreached,write-out for want of a record) \
  $(call unreached,cancel list full)
foreign := $(call set,NIBBLE_COUNT,1) \
  $(call unreached,merge refused for want of a record) $(call unreached,merge joins a record) \
  $(call unreached,write-out for want of a record) $(call unreached,cancel list full)
line := $(call set,FOREIGN_SNOOPS,false) $(call set,LOOKUP_LIMIT,3) $(call set,SNOOP_LIMIT,3) \
  $(call unreached,merge refused for want of a record) $(call unreached,write-out for want of a record)
lines := $(call set,LINE_COUNT,2) $(call set,NIBBLE_COUNT,1) $(call set,FOREIGN_SNOOPS,false) \
  $(call set,LOOKUP_LIMIT,3) $(call set,SNOOP_LIMIT,3) \
  $(call unreached,dispatch write held by a tracker hit) $(call unreached,merge joins a record) \
  $(call unreached,cancel list full)
records := $(lines) $(call set,RECORD_COUNT,2) $(call set,HEADER_CREDITS,2) $(call set,DRAIN_CHECK,false) \
  $(call unreached,merge refused for want of a record)
streak := $(foreign) $(call set,REPORT_AFTER_WRITE,false)

# a report overtakes its dispatch write only in the streak configuration
written := $(call unreached,report ahead of its dispatch write)

# $(1) model, $(2) run name, $(3) sed script for the constants
define generate
	mkdir -p $(build)
	sed -e '$(3)' $(1).m > $(build)/$(2).m
	rumur --threads $(threads) --pack-state off --deadlock-detection stuck $(build)/$(2).m -o $(build)/$(2).c
	cc -O2 -mcx16 -o $(build)/$(2) $(build)/$(2).c -lpthread
endef

define check
	$(call generate,$(1),$(2),$(3))
	timeout $(limit) $(build)/$(2) > $(build)/$(2).log; status=$$?; \
	grep -E 'states,|not hit|failed|error' $(build)/$(2).log | grep -v thread | sed 's/^\s*/$(2): /'; \
	exit $$status
endef

# A run must stop on a failed property within the limit. An unreached
# cover point alone also exits 1, so the log must hold an error trace and
# the expected message ($(4)).
define expect_failure
	$(call generate,$(1),$(2),$(3))
	timeout $(limit) $(build)/$(2) > $(build)/$(2).log; test $$? -eq 1
	grep -q 'error trace' $(build)/$(2).log
	grep -m1 -E '$(4)' $(build)/$(2).log | sed 's/^\s*/$(2): /' | grep .
endef

failed := Assertion failed|invariant .* failed|deadlock|undefined value

messages:
	$(call check,rebuild_messages,messages_entry1,s/^  TRACKER_ENTRIES: .*;/  TRACKER_ENTRIES: 1;/)
	$(call check,rebuild_messages,messages_entry2,s/^  TRACKER_ENTRIES: .*;/  TRACKER_ENTRIES: 2;/)

pipeline: pipeline_block pipeline_foreign pipeline_line pipeline_lines pipeline_records pipeline_streak

pipeline_block pipeline_foreign pipeline_line pipeline_lines pipeline_records:
	$(call check,snoop_pipeline,$@,$($(@:pipeline_%=%)) $(written))

# Tracker hits on every edge hold the dispatch write back until its rebuild
# has reported, and the write gives way to the report.
pipeline_streak:
	$(call check,snoop_pipeline,$@,$(streak))

faults:
	$(MAKE) --no-print-directory -j4 -Otarget threads=1 $(fault_runs)

messages_fault%:
	$(call expect_failure,rebuild_messages,$@,s/^  FAULT: 0;/  FAULT: $*;/,$(failed))

# Each seeded fault runs in a configuration that reaches it. A merge into a
# waiting or sent record needs a second block of the line but no snoop.
joins := $(line) $(call set,RECORD_COUNT,2) $(call set,SNOOP_LIMIT,1) $(call set,DRAIN_CHECK,false)
fault_config = $(if $(filter 5 11,$(1)),$(joins),$(if $(filter 8,$(1)),$(line),$(if $(filter 16,$(1)),$(records),$(if $(filter 17,$(1)),$(streak),$(block)))))

pipeline_fault%:
	$(call expect_failure,snoop_pipeline,$@,$(call fault_config,$*) s/^  FAULT: 0;/  FAULT: $*;/,$(failed))
