# The top bench and the encoder and slice unit benches at LANES = 4, the other
# value of the accepted range. The layouts are built at 8, where the RTL's
# 4-lane branches (block_copy, beat_history, pixel_context, bit_packer,
# intake_buffer) are not elaborated, so only these runs reach them. The
# package is copied to LANES4_DIR with LANES set to 4 (scripts/lanes_package.py)
# and the file lists name the copy in place of rtl/dcc_pkg.sv.

LANES4_DIR = build/tb/lanes4
# the case lanes4-bench-case sets 8 to see the runs refused
LANES4_VALUE = 4
LANES4_CASE_DIR = build/tb/lanes4_cases
LANES4_CASES = block_copy_anchor_bit intake_left_half_bit
# the runs of designs/dcc_walker.json, random.1 for "+test=random +seed=1"
LANES4_RUNS = workload scattered ordering commit_sweep bank_snoops flush_reset core_reset apb_reset \
  descriptors streak header_lines random.1
LANES4_UNITS = encoder slice

.PHONY: lanes4-bench lanes4-sources lanes4-runs lanes4-cases lanes4-case-run lanes-package-case lanes4-bench-case

# $(call lanes4_list,LIST,COPY,SEDS): LIST with the 4-lane package, and SEDS
lanes4_list = { sed -e "s\#^rtl/dcc_pkg.sv\$$\#$(LANES4_DIR)/dcc_pkg.sv\#" $(3) $(1) > $(2) && \
  grep -qx "$(LANES4_DIR)/dcc_pkg.sv" $(2); } || { echo "FAIL lanes4: $(1) does not list rtl/dcc_pkg.sv"; false; }

lanes4-sources:
	@mkdir -p $(LANES4_DIR)/runs
	@python3 scripts/lanes_package.py rtl/dcc_pkg.sv $(LANES4_VALUE) $(LANES4_DIR)/dcc_pkg.sv
	@python3 -c 'import json, sys; runs = [" ".join(a.replace("+test=", "").replace("+seed=", "").split()).replace(" ", ".") \
	  for a in json.load(open("designs/dcc_walker.json"))["bench"]["plusargs"]]; \
	  sys.exit(0 if runs == sys.argv[1:] else "FAIL lanes4: LANES4_RUNS is not the bench runs of designs/dcc_walker.json: %s" % runs)' \
	  $(LANES4_RUNS)
	@$(call lanes4_list,tb/bench.f,$(LANES4_DIR)/bench.f,)
	@$(foreach unit,$(LANES4_UNITS),$(call lanes4_list,tb/unit/$(unit).f,$(LANES4_DIR)/$(unit).f,) &&) true

# every run must pass and say that it ran at 4 lanes
lanes4-bench: lanes4-sources
	@rm -f $(LANES4_DIR)/runs/*.log
	@$(MAKE) -k --no-print-directory -j 4 lanes4-runs > $(LANES4_DIR)/make.log 2>&1; \
	  misses=0; \
	  for run in $(LANES4_RUNS); do \
	    log=$(LANES4_DIR)/runs/$$run.log; \
	    if grep -q '^BENCH PASS' $$log 2>/dev/null && grep -q ', 4 lanes$$' $$log; then \
	      echo "PASS lanes4 $$run"; \
	    else \
	      misses=$$((misses + 1)); \
	      echo "MISS lanes4 $$run: $$(grep -m1 '^ERROR' $$log 2>/dev/null || echo 'no BENCH PASS line at 4 lanes')"; \
	    fi; \
	  done; \
	  for unit in $(LANES4_UNITS); do \
	    log=$(LANES4_DIR)/runs/unit_$$unit.log; \
	    if grep -qx 'PASS' $$log 2>/dev/null; then \
	      echo "PASS lanes4 unit $$unit"; \
	    else \
	      misses=$$((misses + 1)); \
	      echo "MISS lanes4 unit $$unit: $$(grep -m1 '^ERROR' $$log 2>/dev/null || echo 'no PASS line')"; \
	    fi; \
	  done; \
	  if ! grep -qx 'FIGURE lanes 4' $(LANES4_DIR)/runs/unit_encoder.log 2>/dev/null; then \
	    misses=$$((misses + 1)); echo "MISS lanes4 unit encoder: no line 'FIGURE lanes 4'"; \
	  fi; \
	  echo "lanes4: $$misses misses in $(words $(LANES4_RUNS)) bench runs and $(words $(LANES4_UNITS)) unit benches"; \
	  test $$misses -eq 0

lanes4-runs: $(addprefix lanes4-run-,$(LANES4_RUNS)) $(addprefix lanes4-unit-,$(LANES4_UNITS))

lanes4-run-%:
	$(call simulate,$(LANES4_DIR)/bench.f,dcc_tb,$(LANES4_DIR)/runs/$*.log,+test=$(basename $*) $(if $(suffix $*),+seed=$(patsubst .%,%,$(suffix $*))))

lanes4-unit-%:
	$(call simulate,$(LANES4_DIR)/$*.f,tb_$*,$(LANES4_DIR)/runs/unit_$*.log,)

# Each case is a one-line change to a 4-lane branch of the RTL that the
# 8-lane build does not elaborate. The top bench's workload run at 4 lanes
# must fail with every line of the case's .expected file.
lanes4-cases: lanes4-sources
	@mkdir -p $(LANES4_CASE_DIR)
	@for name in $(LANES4_CASES); do \
	  case_dir=$(LANES4_CASE_DIR)/$$name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir; \
	  if [ ! -s tests/cases/lanes4_faults/$$name.expected ]; then \
	    echo "FAIL lanes4-cases $$name: no expected lines"; exit 1; \
	  fi; \
	  file=$$(sed -n 's#^+++ \(rtl/[a-z_0-9]*\.v\).*#\1#p' tests/cases/lanes4_faults/$$name.patch); \
	  if [ -z "$$file" ] || ! grep -qx "$$file" tb/bench.f; then \
	    echo "FAIL lanes4-cases $$name: the patch names no RTL file of tb/bench.f"; exit 1; \
	  fi; \
	  patch -s -o - $$file tests/cases/lanes4_faults/$$name.patch > $$case_dir/$${file#rtl/} || exit 1; \
	  if cmp -s $$file $$case_dir/$${file#rtl/}; then \
	    echo "FAIL lanes4-cases $$name: the patch changes nothing"; exit 1; \
	  fi; \
	  $(call lanes4_list,tb/bench.f,$$case_dir/bench.f,-e "s#^$$file\$$#$$case_dir/$${file#rtl/}#") || exit 1; \
	  if $(MAKE) --no-print-directory lanes4-case-run LANES4_CASE=$$name > $$case_dir/make.out 2>&1; then \
	    echo "FAIL lanes4-cases $$name: the bench passed"; exit 1; \
	  fi; \
	  while read -r line; do \
	    if ! grep -qF -- "$$line" $$case_dir/sim.log; then \
	      echo "FAIL lanes4-cases $$name: no line with '$$line' in $$case_dir/sim.log"; exit 1; \
	    fi; \
	  done < tests/cases/lanes4_faults/$$name.expected; \
	  echo "PASS lanes4-cases $$name: $$(grep -m1 '^ERROR' $$case_dir/sim.log)"; \
	done

lanes4-case-run:
	$(call simulate,$(LANES4_CASE_DIR)/$(LANES4_CASE)/bench.f,dcc_tb,$(LANES4_CASE_DIR)/$(LANES4_CASE)/sim.log,+test=workload)

# the package copy must refuse a package in which it finds no LANES line
lanes-package-case:
	@mkdir -p $(LANES4_CASE_DIR)
	@if python3 scripts/lanes_package.py tests/cases/lanes_package_bad/dcc_pkg.sv 4 $(LANES4_CASE_DIR)/dcc_pkg.sv \
	    > $(LANES4_CASE_DIR)/lanes_package.out 2>&1; then \
	  echo "FAIL lanes-package-case: the package copy passed"; exit 1; \
	fi
	@grep -qF "has 0 lines setting LANES, expected 1" $(LANES4_CASE_DIR)/lanes_package.out || \
	  (echo "FAIL lanes-package-case: unexpected output"; cat $(LANES4_CASE_DIR)/lanes_package.out; false)
	@echo "PASS lanes-package-case: $$(cat $(LANES4_CASE_DIR)/lanes_package.out)"

# with the package left at 8 lanes, lanes4-bench must refuse the 12 runs of
# the top bench and the encoder's bench, which all pass at 8
lanes4-bench-case:
	@rm -rf $(LANES4_CASE_DIR)/at8
	@mkdir -p $(LANES4_CASE_DIR)
	@if $(MAKE) --no-print-directory lanes4-bench LANES4_VALUE=8 LANES4_DIR=$(LANES4_CASE_DIR)/at8 \
	    > $(LANES4_CASE_DIR)/at8.out 2>&1; then \
	  echo "FAIL lanes4-bench-case: lanes4-bench passed at 8 lanes"; exit 1; \
	fi
	@grep -qx "lanes4: 13 misses in 12 bench runs and 2 unit benches" $(LANES4_CASE_DIR)/at8.out || \
	  (echo "FAIL lanes4-bench-case: unexpected output"; tail -5 $(LANES4_CASE_DIR)/at8.out; false)
	@echo "PASS lanes4-bench-case: $$(grep -m1 '^MISS' $(LANES4_CASE_DIR)/at8.out)"
