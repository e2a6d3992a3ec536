# per-slice latency of the workload run, outside CI

LATENCY_DIR = build/tb/latency
LATENCY_CASES = over_bound unequal spread missing unparsable

.PHONY: latency-check latency-check-case

latency-check:
	$(call simulate,tb/bench.f,dcc_tb,$(LATENCY_DIR)/workload.log,+test=workload)
	python3 scripts/check_latency.py $(LATENCY_DIR)/workload.log

# each bad log must fail with exit status 1 and exactly its expected lines
latency-check-case:
	@mkdir -p $(LATENCY_DIR)/cases
	@for name in $(LATENCY_CASES); do \
	  status=0; \
	  python3 scripts/check_latency.py tests/cases/latency_bad/$$name.log > $(LATENCY_DIR)/cases/$$name.out || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL latency-check-case $$name: exit status $$status, expected 1"; exit 1; \
	  fi; \
	  if ! diff tests/cases/latency_bad/$$name.expected $(LATENCY_DIR)/cases/$$name.out; then \
	    echo "FAIL latency-check-case $$name: output differs from $$name.expected"; exit 1; \
	  fi; \
	  echo "PASS latency-check-case $$name: $$(head -1 $(LATENCY_DIR)/cases/$$name.out)"; \
	done
