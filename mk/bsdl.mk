# Board test views: the BSDL file and the pad list, and the BSDL against
# the final netlist

BSDL_DIR := $(CURDIR)/build/bsdl
BSDL ?= $(BSDL_DIR)/cat_chip.bsd
PADS_DEF ?= $(RESULTS)/6_final.def
BSDL_THREADS ?= 2

.PHONY: bsdl padlist padlist-bad bsdl-check bsdl-bad

# The boundary order, opcodes and IDCODE come from the elaborated RTL and
# the pin numbers from flow/pad_ring.tcl
bsdl:
	mkdir -p $(BSDL_DIR)
	python3 flow/bsdl.py $(BSDL_DIR) $(BSDL_DIR)/cat_chip.bsd --copy doc/cat_chip.bsd

padlist: bsdl
	python3 flow/pad_list.py $(BSDL_DIR)/boundary.json $(PADS_DEF) \
	  $(BSDL_DIR)/cat_chip_pads.csv doc/pads.rst

# The pad list must refuse a layout whose pad order differs from the BSDL's
padlist-bad: bsdl
	mkdir -p $(BSDL_DIR)/cases
	python3 tests/cases/pads_def_damage.py $(PADS_DEF) $(BSDL_DIR)/cases/pads_swap.def "link_data[3]" "link_data[4]"
	! python3 flow/pad_list.py $(BSDL_DIR)/boundary.json $(BSDL_DIR)/cases/pads_swap.def \
	  $(BSDL_DIR)/cases/pads_swap.csv $(BSDL_DIR)/cases/pads_swap.rst > $(BSDL_DIR)/cases/pads_swap.log
	grep -q "u_pad_link_data_4 is pad 6 of the west edge (pin 66) in the layout" $(BSDL_DIR)/cases/pads_swap.log

# UrJTAG's BSDL reader, then SAMPLE/PRELOAD and EXTEST on every cell at
# the pads of the netlist
bsdl-check: bsdl
	python3 tests/gate/bsdl_check.py NETLIST=$(NETLIST) BSDL=$(BSDL) \
	  BUILD=$(BSDL_DIR) THREADS=$(BSDL_THREADS)

# The check must fail on two swapped output cells, two swapped input cells
# and a file that UrJTAG rejects, each for its own reason
BSDL_CASES := $(BSDL_DIR)/cases

bsdl-bad: bsdl
	mkdir -p $(BSDL_CASES)
	python3 tests/cases/bsdl_damage.py swap 4 5 $(BSDL_DIR)/cat_chip.bsd $(BSDL_CASES)/swap_out_data.bsd
	! python3 tests/gate/bsdl_check.py NETLIST=$(NETLIST) BSDL=$(BSDL_CASES)/swap_out_data.bsd \
	  BUILD=$(BSDL_DIR) THREADS=$(BSDL_THREADS) > $(BSDL_CASES)/swap_out_data.log
	grep -q "diagnosis: pad out_data\[0\] is driven by cell 4, the BSDL names cell 5" \
	  $(BSDL_CASES)/swap_out_data.log
	python3 tests/cases/bsdl_damage.py swap 30 31 $(BSDL_DIR)/cat_chip.bsd $(BSDL_CASES)/swap_link_clk.bsd
	! python3 tests/gate/bsdl_check.py NETLIST=$(NETLIST) BSDL=$(BSDL_CASES)/swap_link_clk.bsd \
	  BUILD=$(BSDL_DIR) THREADS=$(BSDL_THREADS) > $(BSDL_CASES)/swap_link_clk.log
	grep -q "diagnosis: pad link_clk is captured at cell 31, the BSDL names cell 30" \
	  $(BSDL_CASES)/swap_link_clk.log
	python3 tests/cases/bsdl_damage.py syntax $(BSDL_DIR)/cat_chip.bsd $(BSDL_CASES)/syntax.bsd
	! python3 tests/gate/bsdl_check.py NETLIST=$(NETLIST) BSDL=$(BSDL_CASES)/syntax.bsd \
	  BUILD=$(BSDL_DIR) THREADS=$(BSDL_THREADS) > $(BSDL_CASES)/syntax.log
	grep -q "syntax: UrJTAG's BSDL reader FAILS" $(BSDL_CASES)/syntax.log
	@echo "bsdl-bad: the check fails on all three damaged files"
