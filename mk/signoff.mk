.PHONY: floorplan-check floorplan-check-slice floorplan-check-walker signoff-summary-case

# every level rebuilt and signed off, then the own checks, outside CI
signoff:
	bash scripts/signoff_all.sh

# floorplan rules on each placed level, as the flow applies them
floorplan-check: floorplan-check-slice floorplan-check-walker

floorplan-check-slice:
	LEFS="$(FLOW_SLICE_LEFS)" DEF=build/flow/dcc_slice/placed.def RULES=flow/dcc_slice/floorplan.rules \
	  CONFIG=flow/dcc_slice/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check-walker:
	LEFS="$(FLOW_WALKER_LEFS)" DEF=build/flow/dcc_walker/placed.def RULES=flow/dcc_walker/floorplan.rules \
	  CONFIG=flow/dcc_walker/config.mk openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# The summary must fail on logs that hold an open verdict, no verdict, a
# pending miss, no pass line, a failed check, a lost status, an unreadable
# status and a missing log, and show a pass only for the one good log.
SIGNOFF_CASE = build/signoff/summary_case

signoff-summary-case:
	rm -rf $(SIGNOFF_CASE)
	mkdir -p $(SIGNOFF_CASE)/logs
	printf 'PASS  lock  2 of 2 items passed, 0 s\nSIGNOFF OPEN dcc_slice: 26 passed; open: record\n\n' \
	  > $(SIGNOFF_CASE)/logs/dcc_slice.log
	printf 'PASS  lock  2 of 2 items passed, 0 s\nPASS  size  2 of 2 items passed, 41 s\n' \
	  > $(SIGNOFF_CASE)/logs/dcc_walker.log
	printf 'FAIL dcc_slice drc: 3 router DRC violations\n' > $(SIGNOFF_CASE)/logs/flow-check-slice.log
	printf 'metrics_slvt: passes\n' > $(SIGNOFF_CASE)/logs/metrics-walker-slvt.log
	printf 'FAIL worst slack max -3.10 ps\nflat_timing: 1 failed\nflat_timing: passes\n%s\n' \
	  'listed: the setup miss is pending as flat_timing_setup' > $(SIGNOFF_CASE)/logs/flat-timing.log
	printf 'scan shift: 6 chains, 2 chains failed\nrun time 12 s\n' > $(SIGNOFF_CASE)/logs/scan-shift-slice.log
	printf 'reset x: 0 of 40 control outputs unknown\n' > $(SIGNOFF_CASE)/logs/reset-x-slice.log
	printf 'Verdict: equal\nslice: exit 0 after 8 s\n' > $(SIGNOFF_CASE)/logs/equiv-slice.log
	printf 'PASS latency build/tb/latency/workload.log: 6 to 6 on 4 slices\n' > $(SIGNOFF_CASE)/logs/latency-check.log
	for name in dcc_slice dcc_walker flat-timing scan-shift-slice latency-check metrics-slice-slvt; do \
	  echo "0 1" > $(SIGNOFF_CASE)/logs/$$name.status; done
	echo "1 1" > $(SIGNOFF_CASE)/logs/flow-check-slice.status
	echo "1 1" > $(SIGNOFF_CASE)/logs/metrics-walker-slvt.status
	echo "exit 0" > $(SIGNOFF_CASE)/logs/equiv-slice.status
	SIGNOFF_SUMMARY=1 SIGNOFF_LOGS=$(SIGNOFF_CASE)/logs bash scripts/signoff_all.sh > $(SIGNOFF_CASE)/summary.txt; \
	  test $$? -eq 1
	printf '%-26s %s\n' \
	  dcc_slice 'SIGNOFF OPEN dcc_slice: 26 passed; open: record' \
	  dcc_walker 'FAIL, no verdict as the last line (exit 0)' \
	  flow-check-slice 'FAIL, dcc_slice drc: 3 router DRC violations' \
	  metrics-slice-slvt 'FAIL, no log' \
	  metrics-walker-slvt 'FAIL, exit 1' \
	  flat-timing 'open, the setup miss is pending as flat_timing_setup' \
	  scan-shift-slice 'FAIL, 0 of 1 pass lines in the log' \
	  reset-x-slice 'FAIL, no exit status (stopped while running)' \
	  equiv-slice 'FAIL, unreadable exit status' \
	  latency-check pass > $(SIGNOFF_CASE)/expected.txt
	grep -v -e '^$$' -e ' not run$$' $(SIGNOFF_CASE)/summary.txt | diff $(SIGNOFF_CASE)/expected.txt -
	test $$(grep -c ' not run$$' $(SIGNOFF_CASE)/summary.txt) -eq 12
	@echo "the sign-off summary fails on its bad logs as expected"
