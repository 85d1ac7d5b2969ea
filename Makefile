# cat_chip build: ORFS synthesis and the project's own layout stages

FLOW_VARIANT ?= main
NUM_CORES ?= 8
PYTHON_EXE ?= python3
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/cat_chip/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/cat_chip/$(FLOW_VARIANT)

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: flow synth units constraints floorplan place timing picture clean-flow

# Through placement, with the flow's own checks
flow: timing

# Synthesis
synth:
	$(ORFS) synth

# Cells per unit of the synthesized netlist
units: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/unit_cells.tcl RUN_LOG_NAME_STEM=1_4_units

# Constraints against the synthesized netlist: no unmatched object and
# no unconstrained endpoint
constraints: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl \
	  CHECK_ODB=1_synth.odb RUN_LOG_NAME_STEM=1_3_constraints

# Pad ring, floorplan, scan flops, banks, rows and power grid
floorplan: constraints
	$(ORFS) floorplan

# Global placement, repair_design and detailed placement
place: floorplan
	$(ORFS) place

# Flow constraints and pad routes on the placed design, then timing in
# the main mode at the slow corner
timing: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl \
	  CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=3_6_constraints
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_pad_routes.tcl \
	  CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=3_7_pad_routes
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl \
	  CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=3_8_timing

# Layout picture of the placed design for the README, from the DEF that
# the timing step writes
picture: timing
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/3_place.def runs/cat_chip_placed.png

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/cat_chip/$(FLOW_VARIANT)
