# the bench's own checks, each seen to fail on a block table changed by a patch in tests/cases

BENCH_CASE_DIR = build/tb/cases
BENCH_CASES = intake_cancel_ignored slot13_not_live

.PHONY: bench-cases bench-case-run

# each patched design must fail its run with every line of its .expected file
bench-cases:
	@mkdir -p $(BENCH_CASE_DIR)
	@for name in $(BENCH_CASES); do \
	  case_dir=$(BENCH_CASE_DIR)/$$name; \
	  rm -rf $$case_dir; mkdir -p $$case_dir; \
	  if [ ! -s tests/cases/bench_mutants/$$name.expected ]; then \
	    echo "FAIL bench-cases $$name: no expected lines"; exit 1; \
	  fi; \
	  patch -s -o - rtl/block_table.v tests/cases/bench_mutants/$$name.patch > $$case_dir/block_table.v || exit 1; \
	  sed "s#^rtl/block_table.v\$$#$$case_dir/block_table.v#" tb/bench.f > $$case_dir/bench.f; \
	  if ! grep -qx "$$case_dir/block_table.v" $$case_dir/bench.f; then \
	    echo "FAIL bench-cases $$name: rtl/block_table.v is not in tb/bench.f"; exit 1; \
	  fi; \
	  if $(MAKE) --no-print-directory bench-case-run BENCH_CASE=$$name > $$case_dir/make.out 2>&1; then \
	    echo "FAIL bench-cases $$name: the bench passed"; exit 1; \
	  fi; \
	  while read -r line; do \
	    if ! grep -qF -- "$$line" $$case_dir/sim.log; then \
	      echo "FAIL bench-cases $$name: no line with '$$line' in $$case_dir/sim.log"; exit 1; \
	    fi; \
	  done < tests/cases/bench_mutants/$$name.expected; \
	  echo "PASS bench-cases $$name: $$(grep -m1 '^ERROR' $$case_dir/sim.log)"; \
	done

bench-case-run:
	$(call simulate,$(BENCH_CASE_DIR)/$(BENCH_CASE)/bench.f,dcc_tb,$(BENCH_CASE_DIR)/$(BENCH_CASE)/sim.log,+test=commit_sweep)

# shadow registers of the equivalent mutants beside the unmutated RTL, outside CI
SHADOW_DIR = build/tb/shadows
SHADOW_TESTS = workload scattered ordering commit_sweep bank_snoops flush_reset core_reset apb_reset descriptors
SHADOW_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: mutant-shadows

mutant-shadows:
	@mkdir -p $(SHADOW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(SHADOW_DIR)/obj --top-module dcc_tb -o bench -Irtl -Itb \
	  $$(grep -v '^#' tb/bench.f) tb/mutant_shadows.sv > $(SHADOW_DIR)/build.log 2>&1 || (tail -20 $(SHADOW_DIR)/build.log; false)
	@rm -f $(SHADOW_DIR)/*.run.log
	@for run in $(SHADOW_TESTS) $(addprefix random:,$(SHADOW_SEEDS)); do \
	  test=$${run%%:*}; seed=$${run#*:}; log=$(SHADOW_DIR)/$$(echo $$run | tr : _).run.log; \
	  if [ "$$test" = random ]; then args="+test=random +seed=$$seed"; else args="+test=$$test"; fi; \
	  $(SHADOW_DIR)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 $$args +period_ns=0.709 > $$log 2>&1; \
	  if [ "$$(grep -c '^SHADOW' $$log)" -ne 6 ] || ! grep -q '^BENCH PASS' $$log; then \
	    echo "FAIL mutant-shadows: $$run did not pass with every shadow line, see $$log"; exit 1; \
	  fi; \
	done
	@cat $(SHADOW_DIR)/*.run.log | awk '/^SHADOW/ { for (i = 3; i <= NF; i++) { split($$i, pair, "="); total[$$2 " " pair[1]] += pair[2] } } \
	  END { for (key in total) print "shadow " key " " total[key] }' | sort

# random and header_lines at seeds 2 to 41, outside CI and outside the
# sign-off's bench, which runs seed 1; every run must end BENCH PASS
BENCH_SEED_DIR = build/tb/seeds
BENCH_SEED_RUNS = $(foreach test,random header_lines,$(foreach seed,$(shell seq 2 41),$(test).$(seed)))

.PHONY: bench-seeds

bench-seeds:
	@rm -rf $(BENCH_SEED_DIR) && mkdir -p $(BENCH_SEED_DIR)
	@$(MAKE) -k --no-print-directory -j 4 $(addprefix bench-seed-,$(BENCH_SEED_RUNS)) > $(BENCH_SEED_DIR)/make.log 2>&1; \
	  misses=0; \
	  for run in $(BENCH_SEED_RUNS); do \
	    if ! grep -q '^BENCH PASS' $(BENCH_SEED_DIR)/$$run.log 2>/dev/null; then \
	      misses=$$((misses + 1)); \
	      echo "MISS bench-seeds $$run: $$(grep -m1 '^ERROR' $(BENCH_SEED_DIR)/$$run.log 2>/dev/null || echo 'no BENCH PASS line')"; \
	    fi; \
	  done; \
	  echo "bench-seeds: $$misses of $(words $(BENCH_SEED_RUNS)) runs missed"; \
	  test $$misses -eq 0

bench-seed-%:
	$(call simulate,tb/bench.f,dcc_tb,$(BENCH_SEED_DIR)/$*.log,+test=$(basename $*) +seed=$(patsubst .%,%,$(suffix $*)))
	grep -q '^BENCH PASS' $(BENCH_SEED_DIR)/$*.log
