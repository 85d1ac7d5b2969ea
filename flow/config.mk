# ORFS design configuration for cat_chip

export DESIGN_NAME = cat_chip
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export FLOW_DIR

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/cat_chip_flow.sdc

# ORFS unsets SDC_FILE after synthesis, so our own checks read it under
# this name. The placed design is judged in func and bist, each from its
# own mode SDC under constraints/.
export CAT_SDC_FILE := $(SDC_FILE)
export CAT_PROJECT_DIR := $(PROJECT_DIR)

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners
# The platform adds the pad Liberty to each list because FOOTPRINT_TCL is set.
# Synthesis maps against the slow corner, where the design is closed.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Hierarchy is kept: the SDC names pins inside the wrappers, and the units
# stay countable and findable by name. A flat run of the six-lane RTL had 6%
# fewer cells but left 60,000 buffers from ABC and renamed the wrapper pins.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL ?= 1
export SYNTH_MINIMUM_KEEP_SIZE ?= 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# Floorplan
# The outline follows from 53% core utilization at RTL freeze: cells and
# banks take 2,167,390 um2, so the core is 4,212 sites by 535 rows
# (2,021.76 x 2,022.30 um, 53.0%). The bond pads and seal ring take 140 um
# outside the pad cells and the core ring needs about 30 um inside them, so
# the die is 2,725 um square. The pad ring alone would allow 2,480 um. The
# core corners sit on the site and row grid.
export DIE_AREA = 0 0 2725 2725
export CORE_AREA = 350.4 351.54 2372.16 2373.84
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/check_macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# Placement
# Timing-driven placement repairs as it places, and its buffer trees follow
# the timing. The density stays just above the placer's lower bound, since a
# denser placement (0.54 instead of 0.45) left seven times the global-route
# overflow over the SRAMs.
export PLACE_DENSITY_LB_ADDON ?= 0.05
export GPL_TIMING_DRIVEN ?= 1
export GPL_ROUTABILITY_DRIVEN ?= 1
export SKIP_REPORT_METRICS ?= 1

# Clock tree
# The pre-tree step stitches the scan chains and builds the clk_core trunk,
# spine and taps (flow/clock_trunk.tcl); the tree builder then builds only
# the nets that it lists. Timing repair after the tree runs in the post-tree
# step, with the constraints read again on propagated clocks.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Below a leaf tap the tree builder spans a patch of about 500 um
export CTS_BUF_DISTANCE ?= 400
export CTS_CLUSTER_SIZE = 8
# On Metal4 and Metal5 a large buffer drives 1,000 um of trunk with little
# loss, so the 2,000 um from the pad to the centre take two stages.
export CLOCK_TRUNK_STAGE_UM ?= 1000
# Patches of the spine grid, and the fewest sinks a leaf tap takes
export CLOCK_GRID ?= 4
export CLOCK_LEAF_MIN ?= 16
# Clock gates with more than this many registers get a branch of their own
export CLOCK_GATE_TAP_FANOUT ?= 100
# Trunk and spine on twice the width and spacing; clock nets above the
# registers on Metal4 and Metal5
export CLOCK_WIDE_RULE ?= 1
export CLOCK_ROUTING_LAYERS ?= Metal4-Metal5
# Balancing after the tree (flow/clock_balance.tcl)
export CLOCK_BALANCE_NS ?= 0.12
export CLOCK_BALANCE_PASSES ?= 3
export CLOCK_FEED_UM ?= 800
export CLOCK_DIVIDER_LEAD_NS ?= 0.1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_grt.tcl
# The placed design of the 53% outline routes globally with no overflow,
# so the route may leave none.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
# Repair at global route on the first pass's placement ran 36 minutes and
# stopped with GRT-0232. Repair of the routed design is left to the ECO
# stage (flow/eco.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair at global route lost the global routes twice on the first
# pass (EST-0005), so antennas are repaired after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
