# MBIST and TAP on a netlist: the testbench's mbist and tap runs (March C-
# on all twelve banks with a fault in each bank in turn, and every TAP
# instruction), with our own bank model in place of the kit's
MBIST_BUILD := $(CURDIR)/build/mbist
MBIST_SEED ?= 1

.PHONY: mbist-sim mbist-bad

mbist-sim:
	python3 tests/gate/mbist_tap.py NETLIST=$(NETLIST) BUILD=$(MBIST_BUILD)/netsim SEED=$(MBIST_SEED)

# Bank 1's fail flop with its data tied off must fail the mbist run, on
# exactly that bank's fault
mbist-bad:
	mkdir -p $(MBIST_BUILD)
	python3 tests/cases/mbist_fail_tie_off.py $(NETLIST) $(MBIST_BUILD)/case_fail_tie_off.v 1
	! python3 tests/gate/mbist_tap.py NETLIST=$(MBIST_BUILD)/case_fail_tie_off.v \
	  BUILD=$(MBIST_BUILD)/netsim_bad RUNS=mbist > $(MBIST_BUILD)/case_fail_tie_off.log 2>&1
	cat $(MBIST_BUILD)/case_fail_tie_off.log
	grep -q "bank 1 with .*fail 000, expected done 1 fail 002" $(MBIST_BUILD)/case_fail_tie_off.log
