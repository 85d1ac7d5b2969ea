# Scan chains for the tester, scan capture on a netlist, and their bad cases

SCAN_BUILD := $(CURDIR)/build/scan
SCAN_THREADS ?= 3
CHAIN_SUMMARY_DIR ?= $(SCAN_BUILD)/summary
CAPTURE_REFERENCE ?= $(NETLIST)

.PHONY: chain-summary scan-capture scan-bad

# Per-chain summary and clock-branch segments of a chain map, and the
# table in doc/
chain-summary:
	mkdir -p $(CHAIN_SUMMARY_DIR)
	$(PYTHON_EXE) flow/chain_summary.py $(CHAIN_MAP) $(CHAIN_SUMMARY_DIR)/chain_summary.csv \
	  $(CHAIN_SUMMARY_DIR)/chain_segments.csv doc/scan_chains.rst

# One capture through every chain at the pads, compared with one functional
# clock of the reference netlist (the same netlist unless given) from the
# loaded state
scan-capture:
	python3 tests/gate/gatesim.py scan_capture NETLIST=$(NETLIST) CHAIN_MAP=$(CHAIN_MAP) \
	  REFERENCE=$(CAPTURE_REFERENCE) BUILD=$(SCAN_BUILD)/netsim THREADS=$(SCAN_THREADS)

# The stitch must stop when the falling-edge run ends a chain, the shift
# check must find a bypassed lockup latch, and the capture must fail on a
# netlist with one gate inverted, played against the design's own netlist
# as a tester plays a faulty part against its patterns
scan-bad:
	rm -rf $(SCAN_BUILD)/stitch_bad
	mkdir -p $(SCAN_BUILD)/stitch_bad
	! $(ORFS) run NUM_CORES=$(SCAN_THREADS) RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl \
	  CHECK_ODB=$(RESULTS)/3_place.odb RESULTS_DIR=$(SCAN_BUILD)/stitch_bad LOG_DIR=$(SCAN_BUILD)/stitch_bad \
	  SCAN_GROUP_ORDER="clk_core gated clk_half tck link_clk tck_inverted" RUN_LOG_NAME_STEM=stitch \
	  > $(SCAN_BUILD)/stitch_bad.log 2>&1
	grep "FLW-0936" $(SCAN_BUILD)/stitch_bad.log
	test ! -e $(SCAN_BUILD)/stitch_bad/scan_chains.csv
	python3 tests/cases/lockup_bypass.py $(NETLIST) $(CHAIN_MAP) $(SCAN_BUILD)/case_lockup_bypass.v
	! python3 tests/gate/gatesim.py scan_shift NETLIST=$(SCAN_BUILD)/case_lockup_bypass.v CHAIN_MAP=$(CHAIN_MAP) \
	  BUILD=$(SCAN_BUILD)/case_lockup_bypass THREADS=$(SCAN_THREADS) > $(SCAN_BUILD)/case_lockup_bypass.log 2>&1
	grep "no lockup latch" $(SCAN_BUILD)/case_lockup_bypass.log
	python3 tests/cases/capture_gate_change.py $(NETLIST) $(CHAIN_MAP) $(SCAN_BUILD)/case_gate_change.v \
	  > $(SCAN_BUILD)/case_gate_change.txt
	cat $(SCAN_BUILD)/case_gate_change.txt
	! python3 tests/gate/gatesim.py scan_capture NETLIST=$(SCAN_BUILD)/case_gate_change.v \
	  CHAIN_MAP=$(CHAIN_MAP) REFERENCE=$(NETLIST) BUILD=$(SCAN_BUILD)/case_gate_change \
	  THREADS=$(SCAN_THREADS) > $(SCAN_BUILD)/case_gate_change.log 2>&1
	tail -3 $(SCAN_BUILD)/case_gate_change.log
	grep -F "$$(sed -n 's/.*; flop \([^ ]*\) .*/\1/p' $(SCAN_BUILD)/case_gate_change.txt): captured" \
	  $(SCAN_BUILD)/case_gate_change/scan_capture_icarus/mismatches.txt
