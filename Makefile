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

.PHONY: flow synth units constraints floorplan place timing picture picture-final clean-flow
.PHONY: cts route eco touchup final chip density signal-layers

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
	  CHECK_ODB=3_place.odb CAT_MODE=func RUN_LOG_NAME_STEM=3_8_func_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl \
	  CHECK_ODB=3_place.odb CAT_MODE=bist RUN_LOG_NAME_STEM=3_8_bist_timing

# Layout picture of the placed design for the README, from the DEF that
# the timing step writes
picture: timing
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/3_place.def runs/cat_chip_placed.png

# The same of the final database
picture-final:
	$(PYTHON_EXE) flow/picture.py $(RESULTS)/6_final.def runs/cat_chip_final.png

# Layout stages after placement
# A stage runs again only when the content of its inputs changes, not their
# dates. STAGES/NAME.hash holds a hash of the stage's inputs and of the
# settings given on make's command line, and is rewritten only when that
# changes. STAGES/NAME.done is the stage's own output: it holds a hash of the
# results that the stage wrote and is an input of the next stage. The ORFS
# steps are called by their do- targets, which ignore the results' dates.
STAGES := $(RESULTS)/stages
export STAGE_SETTINGS = $(sort $(filter-out FLOW_VARIANT=% NUM_CORES=% SIGNOFF_JOBS=% SIGNOFF_FLAGS=% GDS_JOBS=%,$(MAKEOVERRIDES)))
STAGE_HASH = +@sh flow/stage_hash.sh $@
LAYOUT_SETTINGS := flow/config.mk $(sort $(wildcard constraints/*.sdc))

.PHONY: stage-inputs

# Scan chains, clk_core trunk and clock trees, then timing repair
CTS_INPUTS := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(LAYOUT_SETTINGS) \
  flow/pre_cts.tcl flow/scan_stitch.tcl $(sort $(wildcard flow/clock_*.tcl)) flow/post_cts.tcl \
  flow/fanout_tree.tcl flow/repair_modes.tcl

$(STAGES)/cts.hash: stage-inputs | timing
	$(STAGE_HASH) $(CTS_INPUTS)

$(STAGES)/cts.done: $(STAGES)/cts.hash
	rm -f $@
	$(ORFS) do-cts
	sha256sum $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc > $@

cts: $(STAGES)/cts.done

# Global and detailed routing, antenna repair and fill cells
ROUTE_INPUTS := $(STAGES)/cts.done flow/config.mk flow/pre_grt.tcl

$(STAGES)/route.hash: stage-inputs | $(STAGES)/cts.done
	$(STAGE_HASH) $(ROUTE_INPUTS)

$(STAGES)/route.done: $(STAGES)/route.hash
	rm -f $@
	$(ORFS) do-route
	sha256sum $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.sdc > $@

route: $(STAGES)/route.done

# ECO on the routed database, in two rounds (flow/eco.tcl says why); it
# reads the router's own result and writes the database that the final
# stage reads
ECO_INPUTS := $(STAGES)/route.done $(LAYOUT_SETTINGS) flow/eco_extract.tcl flow/lef_via_resistance.tcl \
  flow/eco.tcl flow/half_hold.tcl \
  flow/fanout_tree.tcl flow/repair_modes.tcl flow/path_tags.tcl

$(STAGES)/eco.hash: stage-inputs | $(STAGES)/route.done
	$(STAGE_HASH) $(ECO_INPUTS)

$(STAGES)/eco.done: $(STAGES)/eco.hash
	rm -f $@
	ECO_STEM=5_3_fillcell $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract
	ECO_STEM=5_3_fillcell ECO_ROUND=1 ECO_OUTPUT=5_4_eco_1 ECO_REPORT=5_4_eco \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	ECO_STEM=5_4_eco_1 $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_extract
	ECO_STEM=5_4_eco_1 ECO_ROUND=2 ECO_OUTPUT=5_route ECO_REPORT=5_5_eco \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	sha256sum $(RESULTS)/5_route.odb > $@

eco: $(STAGES)/eco.done

# Touch-up on the ECO's result, fully extracted (flow/touchup.tcl says
# why). It writes 6_1_fill.odb, the database that the flow's final report
# reads, in place of the flow's density fill step, which this design does
# not use (the sign-off GDS gets its fill in the chip stage).
TOUCHUP_INPUTS := $(STAGES)/eco.done $(LAYOUT_SETTINGS) flow/eco_extract.tcl flow/lef_via_resistance.tcl \
  flow/touchup.tcl flow/touchup_clock.tcl flow/half_hold.tcl flow/fanout_tree.tcl flow/repair_modes.tcl \
  flow/path_tags.tcl

$(STAGES)/touchup.hash: stage-inputs | $(STAGES)/eco.done
	$(STAGE_HASH) $(TOUCHUP_INPUTS)

$(STAGES)/touchup.done: $(STAGES)/touchup.hash
	rm -f $@
	ECO_STEM=5_route $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract
	ECO_STEM=5_route ECO_OUTPUT=6_1_fill ECO_REPORT=5_6_touchup \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/touchup.tcl RUN_LOG_NAME_STEM=5_6_touchup
	sha256sum $(RESULTS)/6_1_fill.odb > $@

touchup: $(STAGES)/touchup.done

# Final database, netlist and the flow's GDS
FINAL_INPUTS := $(STAGES)/touchup.done flow/config.mk

$(STAGES)/final.hash: stage-inputs | $(STAGES)/touchup.done
	$(STAGE_HASH) $(FINAL_INPUTS)

$(STAGES)/final.done: $(STAGES)/final.hash
	rm -f $@
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	sha256sum $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds > $@

final: $(STAGES)/final.done

# Sign-off GDS: the flow's GDS with the seal ring and fill
CHIP_GDS := $(RESULTS)/cat_chip.gds
CHIP_INPUTS := $(STAGES)/final.done flow/gds_finish.sh flow/gds_finish.py flow/check_gds.py

$(STAGES)/chip.hash: stage-inputs | $(STAGES)/final.done
	$(STAGE_HASH) $(CHIP_INPUTS)

$(STAGES)/chip.done: $(STAGES)/chip.hash
	rm -f $@
	sh flow/gds_finish.sh $(RESULTS)/6_final.gds $(CHIP_GDS)
	sha256sum $(CHIP_GDS) > $@

chip: $(STAGES)/chip.done

# Signal and clock wires stay on Metal1 to Metal5; stands in for the
# sign-off command's top-layer item, which counts the die's ports on the
# bond pads
signal-layers:
	python3 flow/check_signal_layers.py $(RESULTS)/6_final.def flow/config.mk

# Kit density deck on the sign-off GDS, with the switches sign-off uses
density:
	$(PYTHON_EXE) flow/gds_density.py $(CHIP_GDS) $(CURDIR)/build/gds/density

clean-flow:
	rm -rf $(WORK_HOME)/*/ihp-sg13g2/cat_chip/$(FLOW_VARIANT)

# Sign-off and the project's own checks
# The sign-off command judges; each target names its own output folder,
# because a run empties the folder it writes to.
SIGNOFF := signoff run signoff/cat_chip.toml -D variant=$(FLOW_VARIANT)
SIGNOFF_JOBS ?= 8
SIGNOFF_OUT := $(CURDIR)/build/signoff
DAMAGED := $(WORK_HOME)/damaged_3_place.odb

.PHONY: model bench coverage mutants early check check-bad check-path-tags ci

# Reference model self-test, including that the committed cases are current
model:
	$(PYTHON_EXE) tests/test_model.py

# Testbench on the RTL, with the locked limits and design.json
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(SIGNOFF_JOBS)

coverage:
	$(SIGNOFF) --only coverage --out $(SIGNOFF_OUT)/coverage -j $(SIGNOFF_JOBS)

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants -j $(SIGNOFF_JOBS)

# Constraints and taps of the placed design in every mode and corner
early:
	$(SIGNOFF) --early $(RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# Floorplan and scan targets of the placed design and the flow's settings
check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=3_9_check_floorplan

# clock_arrival's tag cache against a full tag walk, on a placed or later
# database (not part of make ci: about 20 minutes on run 32's global route)
CHECK_TAGS_ODB ?= 3_place.odb
CHECK_TAGS_PARASITICS ?= estimate_parasitics -placement
check-path-tags:
	CHECK_ODB=$(CHECK_TAGS_ODB) CHECK_MODE=func CHECK_PARASITICS="$(CHECK_TAGS_PARASITICS)" \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_path_tags.tcl RUN_LOG_NAME_STEM=3_9_check_path_tags

# The same check must fail on a damaged copy of the placement
check-bad:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_damage.tcl \
	  CHECK_ODB=3_place.odb DAMAGED_ODB=$(DAMAGED) RUN_LOG_NAME_STEM=3_9_damage
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl \
	  CHECK_ODB=$(DAMAGED) MAX_ROUTING_LAYER=TopMetal1 \
	  RUN_LOG_NAME_STEM=3_9_check_damaged > $(WORK_HOME)/check_damaged.log 2>&1
	grep -q "FLW-0808" $(WORK_HOME)/check_damaged.log
	grep -q "outside the outline" $(WORK_HOME)/check_damaged.log

# Whole sign-off
# The chip from its sources to the sealed GDS, the sign-off command with
# every check in every mode and corner, then the project's own checks on
# the final layout and netlist, with the sign-off run's extracted wires
# where it left them. Every step runs and is counted.
SIGNOFF_FULL := $(SIGNOFF_OUT)/cat_chip
# Our own checks in groups that share no build folder; the groups run side
# by side and the steps of a group one after another
OWN_GROUPS := figures netsim bsdl mbist scan handoff
OWN_STEPS_figures := figures-clocks figures-layout figures-power signal-layers
OWN_STEPS_netsim := scan-sim reset-sim gate-bad
OWN_STEPS_bsdl := bsdl-check bsdl-bad padlist padlist-bad
OWN_STEPS_mbist := mbist-sim mbist-bad
OWN_STEPS_scan := scan-capture scan-bad chain-summary
OWN_STEPS_handoff := handoff handoff-bad
OWN_STEPS := $(foreach group,$(OWN_GROUPS),$(OWN_STEPS_$(group)))
OWN_LOGS := $(CURDIR)/build/own

.PHONY: signoff signoff-checks

signoff: chip
	@$(MAKE) --no-print-directory signoff-checks

# The sign-off command and our own checks on the built chip. The figures
# are held to runs/signoff.csv; SIGNOFF_FLAGS=--record renews it after a
# change that moves them.
SIGNOFF_FLAGS ?=

signoff-checks:
	@rm -rf $(OWN_LOGS); mkdir -p $(OWN_LOGS); \
	failed=0; \
	echo "== signoff run"; \
	$(SIGNOFF) --out $(SIGNOFF_FULL) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	spef=$$(test -d $(SIGNOFF_FULL)/parasitics && echo $(SIGNOFF_FULL)/parasitics); \
	$(foreach group,$(OWN_GROUPS),( for step in $(OWN_STEPS_$(group)); do \
	  if $(MAKE) --no-print-directory $$step FIGURES_SPEF_DIR=$$spef HANDOFF_SPEF_DIR=$$spef \
	    > $(OWN_LOGS)/$$step.log 2>&1; \
	  then echo "passed: $$step"; else echo "FAILED: $$step (log $(OWN_LOGS)/$$step.log)"; fi; \
	  done > $(OWN_LOGS)/$(group).result ) & ) \
	wait; \
	for group in $(OWN_GROUPS); do \
	  echo "== $$group"; cat $(OWN_LOGS)/$$group.result; \
	done; \
	own_failed=$$(cat $(OWN_LOGS)/*.result | grep -c '^FAILED' || true); \
	own_run=$$(cat $(OWN_LOGS)/*.result | wc -l); \
	if [ $$own_run -ne $(words $(OWN_STEPS)) ]; then \
	  echo "only $$own_run of $(words $(OWN_STEPS)) own steps reported"; own_failed=$$((own_failed + 1)); \
	fi; \
	failed=$$((failed + own_failed)); \
	echo "signoff: $$failed of $$(( $(words $(OWN_STEPS)) + 1 )) steps failed"; \
	test $$failed -eq 0

# What CI runs, in order; every step is run and counted
CI_STEPS := model bench coverage mutants flow early check check-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own figures of the final layout
# Clocks at the slow and fast corners (one corner per session), scan chain
# balance, utilization, hold-buffer area, TopMetal2 spacing, and power and
# drop of the workload, search and MBIST loads. With FIGURES_SPEF_DIR set
# to a sign-off run's parasitics they use the extracted wires.
FIGURES_ODB ?= $(RESULTS)/6_final.odb
FIGURES_DIR ?= $(CURDIR)/build/figures/$(FLOW_VARIANT)
FIGURES_SPEF_DIR ?=
FIGURES_CORES ?= 4
FIGURES_CHAINS ?= $(RESULTS)/scan_chains.csv

.PHONY: figures figures-clocks figures-layout figures-power

figures: figures-clocks figures-layout figures-power

figures-clocks:
	$(ORFS) run NUM_CORES=$(FIGURES_CORES) RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	  RUN_LOG_NAME_STEM=7_clocks_slow FIGURES_ODB=$(FIGURES_ODB) FIGURES_DIR=$(FIGURES_DIR) \
	  FIGURES_CORNER=slow FIGURES_SPEF=$(if $(FIGURES_SPEF_DIR),$(FIGURES_SPEF_DIR)/slow_1p08V_125C.spef)
	$(ORFS) run NUM_CORES=$(FIGURES_CORES) RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl \
	  RUN_LOG_NAME_STEM=7_clocks_fast FIGURES_ODB=$(FIGURES_ODB) FIGURES_DIR=$(FIGURES_DIR) \
	  FIGURES_CORNER=fast FIGURES_SPEF=$(if $(FIGURES_SPEF_DIR),$(FIGURES_SPEF_DIR)/fast_1p32V_m40C.spef)

figures-layout:
	$(ORFS) run NUM_CORES=$(FIGURES_CORES) RUN_SCRIPT=$(CURDIR)/flow/report_figures.tcl \
	  RUN_LOG_NAME_STEM=7_figures FIGURES_ODB=$(FIGURES_ODB) \
	  FIGURES_CHAINS=$(FIGURES_CHAINS) FIGURES_DIR=$(FIGURES_DIR)

figures-power:
	$(PYTHON_EXE) flow/report_power.py $(FIGURES_ODB) $(FIGURES_DIR)/power \
	  $(if $(FIGURES_SPEF_DIR),--spef $(FIGURES_SPEF_DIR)/typ_1p20V_25C.spef)

# Gate-level simulations of a netlist: scan shift through every chain at
# the pads, and a four-state reset check; each must fail on its bad case
NETLIST ?= $(RESULTS)/6_final.v
CHAIN_MAP ?= $(RESULTS)/scan_chains.csv
NETSIM := $(CURDIR)/build/netsim

.PHONY: scan-sim reset-sim gate-bad

scan-sim:
	python3 tests/gate/gatesim.py scan_shift NETLIST=$(NETLIST) CHAIN_MAP=$(CHAIN_MAP)

reset-sim:
	python3 tests/gate/gatesim.py reset_x NETLIST=$(NETLIST)

gate-bad:
	mkdir -p $(NETSIM)
	python3 tests/cases/chain_map_drop_flop.py $(CHAIN_MAP) $(NETSIM)/case_map_drop_flop.csv
	! python3 tests/gate/gatesim.py scan_shift NETLIST=$(NETLIST) CHAIN_MAP=$(NETSIM)/case_map_drop_flop.csv
	python3 tests/cases/scan_swap_flops.py $(NETLIST) $(CHAIN_MAP) $(NETSIM)/case_swap_flops.v
	! python3 tests/gate/gatesim.py scan_shift NETLIST=$(NETSIM)/case_swap_flops.v CHAIN_MAP=$(CHAIN_MAP) BUILD=$(NETSIM)/case_swap
	python3 tests/cases/reset_tie_off.py $(NETLIST) $(NETSIM)/case_reset_tie_off.v
	! python3 tests/gate/gatesim.py reset_x NETLIST=$(NETSIM)/case_reset_tie_off.v BUILD=$(NETSIM)/case_reset

# Scan chains stitched on the placed design, with the chain map
.PHONY: scan

scan:
	rm -f $(RESULTS)/3_9_scan.odb $(RESULTS)/scan_chains.csv
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_stitch.tcl \
	  CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=3_9_scan

# Test, hand-off and release targets, one file for each group
include $(sort $(wildcard mk/*.mk))
