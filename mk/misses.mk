.PHONY: listed-misses

# Directed cases that fail on the RTL. Each must fail with its own error
# while signoff/pending lists it, and the row must go once it passes.
MISSES_PENDING ?= signoff/pending
MISSES = build/misses

listed-misses:
	mkdir -p $(MISSES)
	@status=0; \
	if ! grep -q "^tracker_streak " $(MISSES_PENDING); then \
	  echo "FAIL tracker_streak is not listed in $(MISSES_PENDING)"; status=1; fi; \
	for test in streak streak_skip; do \
	  if $(MAKE) --no-print-directory unit-tracker-$$test > $(MISSES)/tracker_$$test.log 2>&1; then \
	    echo "FAIL unit-tracker-$$test passes, so tracker_streak must leave $(MISSES_PENDING)"; status=1; \
	  fi; \
	done; \
	grep -q "^ERROR edge .*: header of .* was lost" build/unit/tracker_streak.log || \
	  { echo "FAIL unit-tracker-streak did not fail on a lost header"; status=1; }; \
	grep -q "^ERROR edge .*: cancel list holds id .* with no rebuild in flight" build/unit/tracker_streak_skip.log || \
	  { echo "FAIL unit-tracker-streak_skip did not fail on a stale cancel list id"; status=1; }; \
	if $(MAKE) --no-print-directory listed-miss-bench > $(MISSES)/bench_streak.make.log 2>&1; then \
	  echo "FAIL the bench's streak run passes, so tracker_streak must leave $(MISSES_PENDING)"; status=1; \
	fi; \
	grep -q "^ERROR edge .*: flush accepted before the header of block" $(MISSES)/bench_streak.log || \
	  { echo "FAIL the bench's streak run did not fail on an unwritten header"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "listed: the streak cases fail as tracker_streak records"; fi; \
	test $$status -eq 0

.PHONY: listed-miss-bench
listed-miss-bench:
	$(call simulate,tb/bench.f,dcc_tb,$(MISSES)/bench_streak.log,+test=streak)

.PHONY: listed-misses-case
listed-misses-case:
	mkdir -p $(MISSES)
	$(MAKE) --no-print-directory listed-misses MISSES_PENDING=tests/cases/listed_misses_bad/pending \
	  > $(MISSES)/case.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(MISSES)/case.log | diff tests/cases/listed_misses_bad/expected.txt -
	@echo "listed-misses fails on tests/cases/listed_misses_bad as expected"
