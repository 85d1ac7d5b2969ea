# clk_core tree trials on the main placement, each in a variant of its own
#
#   make clock-trial FLOW_VARIANT=clk1
#   make clock-route FLOW_VARIANT=clk1
#
# The trial copies the placed design, runs only the tree step and reads the
# clock figures with placement parasitics; the route step adds one global
# route with the flow's settings and reads them again with its parasitics.

CLOCK_PLACEMENT ?= $(WORK_HOME)/results/ihp-sg13g2/cat_chip/main
CLOCK_FIGURES = $(CURDIR)/build/clock/$(FLOW_VARIANT)

.PHONY: clock-trial clock-route clock-budget

clock-trial:
	test "$(FLOW_VARIANT)" != main -a "$(FLOW_VARIANT)" != run13
	mkdir -p $(RESULTS) $(CLOCK_FIGURES)
	rm -f $(RESULTS)/4_* $(RESULTS)/5_*
	cp $(CLOCK_PLACEMENT)/3_place.odb $(CLOCK_PLACEMENT)/3_place.sdc $(RESULTS)/
	$(ORFS) do-cts
	$(MAKE) --no-print-directory clock-budget figures-clocks \
	  FIGURES_ODB=$(RESULTS)/4_cts.odb FIGURES_DIR=$(CLOCK_FIGURES)/cts

# The global routes live only in the routing session, so that session
# writes their parasitics, and the figures read them as SPEF.
clock-route:
	test "$(FLOW_VARIANT)" != main -a "$(FLOW_VARIANT)" != run13
	$(ORFS) do-grt POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/clock_grt_parasitics.tcl
	mkdir -p $(CLOCK_FIGURES)/grt_spef
	ln -sf $(RESULTS)/5_1_grt_slow.spef $(CLOCK_FIGURES)/grt_spef/slow_1p08V_125C.spef
	ln -sf $(RESULTS)/5_1_grt_fast.spef $(CLOCK_FIGURES)/grt_spef/fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory clock-budget figures-clocks FIGURES_SPEF_DIR=$(CLOCK_FIGURES)/grt_spef \
	  FIGURES_ODB=$(RESULTS)/5_1_grt.odb FIGURES_DIR=$(CLOCK_FIGURES)/grt

# Insertion by part of the tree (pad, trunk, spine, tap, gate, local tree)
# at the slow corner; a report, with no limit of its own
clock-budget:
	$(ORFS) run NUM_CORES=$(FIGURES_CORES) RUN_SCRIPT=$(CURDIR)/flow/clock_budget.tcl \
	  RUN_LOG_NAME_STEM=7_budget_slow FIGURES_ODB=$(FIGURES_ODB) FIGURES_DIR=$(FIGURES_DIR) \
	  FIGURES_CORNER=slow FIGURES_SPEF=$(if $(FIGURES_SPEF_DIR),$(FIGURES_SPEF_DIR)/slow_1p08V_125C.spef)
