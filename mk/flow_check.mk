.PHONY: flow-check flow-check-slice flow-check-walker flow-check-case

# router DRC count and final slack of each routed level
flow-check: flow-check-slice flow-check-walker

flow-check-slice:
	python3 scripts/check_flow.py --level dcc_slice --reports build/flow/dcc_slice/reports/asap7/dcc_slice/base

flow-check-walker:
	python3 scripts/check_flow.py --level dcc_walker --reports build/flow/dcc_walker/reports/asap7/dcc_walker/base

# The check must fail on a report with DRC violations and negative slack.
flow-check-case:
	mkdir -p build/flow/check_case
	python3 scripts/check_flow.py --level case --reports tests/cases/flow_bad --pending tests/cases/flow_bad/pending \
	  > build/flow/check_case/flow.log; test $$? -eq 1
	grep "^FAIL" build/flow/check_case/flow.log | diff tests/cases/flow_bad/expected.txt -
	@echo "check_flow fails on tests/cases/flow_bad as expected"
