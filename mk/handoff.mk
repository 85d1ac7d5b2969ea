# Hand-off views of the closing database

HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_NETLIST ?= $(RESULTS)/6_final.v
HANDOFF_GDS ?= $(RESULTS)/cat_chip.gds
HANDOFF_SPEF_DIR ?=
HANDOFF_DIR ?= $(CURDIR)/build/handoff/cat_chip
HANDOFF_WORK ?= $(CURDIR)/build/handoff/work
HANDOFF_THREADS ?= 3

# Sign-off's corners, and its modes as its configuration lists them
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := $(shell awk '/^\[\[mode\]\]/ { mode = 1; next } \
  mode && /^name *=/ { gsub(/^name *= *"|"$$/, ""); print; mode = 0 }' signoff/cat_chip.toml)
HANDOFF_ALL := cat_chip.lef cat_chip.gds cat_chip.v \
  $(HANDOFF_CORNERS:%=cat_chip_%.spef) $(HANDOFF_MODES:%=cat_chip_%.sdc) \
  $(HANDOFF_CORNERS:%=cat_chip_%.lib)
HANDOFF_VIEWS ?= $(HANDOFF_ALL)

# ORFS runs the sessions in its own folder, so every path is absolute
handoff_odb := $(abspath $(HANDOFF_ODB))
handoff_netlist := $(abspath $(HANDOFF_NETLIST))
handoff_gds := $(abspath $(HANDOFF_GDS))
handoff_dir := $(abspath $(HANDOFF_DIR))
handoff_work := $(abspath $(HANDOFF_WORK))

HANDOFF_SESSION = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(handoff_work)/orfs \
  FLOW_VARIANT=handoff NUM_CORES=$(HANDOFF_THREADS) run \
  HANDOFF_ODB=$(handoff_odb) HANDOFF_DIR=$(handoff_dir) HANDOFF_WORK=$(handoff_work)

.PHONY: handoff handoff-bad

# The folder is written afresh from the given database every time. A view
# that cannot be made is left out, named in the manifest with its error,
# and fails the target.
handoff:
	@test -n "$(HANDOFF_MODES)" || { echo "handoff: no [[mode]] found in signoff/cat_chip.toml"; exit 1; }
	@mkdir -p $(handoff_dir) $(handoff_work)/logs
	@rm -f $(addprefix $(handoff_dir)/,$(HANDOFF_ALL) MANIFEST) $(handoff_work)/logs/*.log
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  log=$(handoff_work)/logs/$$view.log; \
	  echo "== $$view"; \
	  if $(MAKE) --no-print-directory $(handoff_dir)/$$view > $$log 2>&1; then \
	    echo "made $$view"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "NOT MADE: $$view (log $$log)"; \
	    grep -E "\[ERROR|^FAIL|\*\*\*" $$log | head -n 3; \
	  fi; \
	done; \
	$(PYTHON_EXE) flow/handoff/manifest.py $(handoff_dir) $(handoff_work)/logs \
	  --odb $(handoff_odb) --netlist $(handoff_netlist) --gds $(handoff_gds) \
	  --parasitics "$(HANDOFF_SPEF_SOURCE)" --views $(HANDOFF_VIEWS) || failed=$$((failed + 1)); \
	echo "handoff: $$failed of $(words $(HANDOFF_VIEWS)) views not made"; \
	test $$failed -eq 0

# Die abstract
$(handoff_dir)/cat_chip.lef: $(handoff_odb) flow/handoff/abstract.tcl flow/handoff/load.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/abstract.tcl RUN_LOG_NAME_STEM=abstract

# Sign-off GDS from make chip, held to the abstract's die
$(handoff_dir)/cat_chip.gds: $(handoff_gds) $(handoff_dir)/cat_chip.lef flow/handoff/gds.py
	$(PYTHON_EXE) flow/handoff/gds.py $(handoff_gds) $(handoff_dir)/cat_chip.lef $@ $(handoff_work)

# Final netlist
$(handoff_dir)/cat_chip.v: $(handoff_netlist) $(handoff_odb) flow/handoff/netlist.tcl flow/handoff/load.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=netlist \
	  HANDOFF_CORNER=slow_1p08V_125C HANDOFF_NETLIST=$(handoff_netlist)

# Parasitics
# By default they are extracted from the given database, so they always
# belong to it. HANDOFF_SPEF_DIR takes a sign-off run's parasitics folder
# instead, which sign-off empties and writes again on every run, so its
# report must name the same database.
handoff_spef := $(HANDOFF_CORNERS:%=$(handoff_dir)/cat_chip_%.spef)

ifeq ($(HANDOFF_SPEF_DIR),)
HANDOFF_SPEF_SOURCE := extracted from the database (kit rules, LEF via resistance, capacitance 1.12 slow and 0.88 fast)

$(handoff_spef) &: $(handoff_odb) flow/handoff/parasitics.tcl flow/handoff/load.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/parasitics.tcl RUN_LOG_NAME_STEM=parasitics
else
HANDOFF_SPEF_SOURCE := copied from sign-off's $(abspath $(HANDOFF_SPEF_DIR)) (capacitance scaled by C_UNIT)

$(handoff_spef) &: $(handoff_odb) flow/handoff/signoff_spef.py
	$(PYTHON_EXE) flow/handoff/signoff_spef.py $(abspath $(HANDOFF_SPEF_DIR)) $(handoff_odb) \
	  $(handoff_dir) $(handoff_work) $(HANDOFF_CORNERS)
endif

# Constraints by mode
# Each mode's SDC is read on the final database and written out flat. A
# second session reads the flat file and must write it again unchanged.
$(handoff_dir)/cat_chip_%.sdc: $(handoff_odb) constraints/%.sdc $(wildcard constraints/*.sdc) \
  flow/handoff/sdc.tcl flow/handoff/load.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$* \
	  HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SDC_IN=$(CURDIR)/constraints/$*.sdc \
	  HANDOFF_SDC_OUT=$(handoff_work)/$*_flat.sdc
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/sdc.tcl RUN_LOG_NAME_STEM=sdc_$*_again \
	  HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SDC_IN=$(handoff_work)/$*_flat.sdc \
	  HANDOFF_SDC_OUT=$(handoff_work)/$*_again.sdc
	cmp $(handoff_work)/$*_flat.sdc $(handoff_work)/$*_again.sdc
	{ printf '%s\n' "# cat_chip, mode $*: constraints/$*.sdc read on the final database and written" \
	    "# out flat by write_sdc (make handoff). Clocks are propagated on the routed" \
	    "# layout. The reasons for the exceptions are given in the constraint files."; \
	  cat $(handoff_work)/$*_flat.sdc; } > $(handoff_work)/cat_chip_$*.sdc
	mv $(handoff_work)/cat_chip_$*.sdc $@

# Timing models, one corner per session
$(handoff_dir)/cat_chip_%.lib: $(handoff_dir)/cat_chip_func.sdc $(handoff_dir)/cat_chip_%.spef \
  flow/handoff/model.tcl flow/handoff/load.tcl
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff/model.tcl RUN_LOG_NAME_STEM=model_$* \
	  HANDOFF_CORNER=$* HANDOFF_FUNC_SDC=$(handoff_dir)/cat_chip_func.sdc

# Bad inputs
# A truncated netlist and a missing one must each stop the netlist view,
# leave no file under its name and be named in the manifest. So must a
# truncated GDS, and a parasitics folder without the report of the sign-off
# run that wrote it. A timing model in which out_valid has no arc must stop
# at the port-arc check; it is made from the views of make handoff.
HANDOFF_BAD := $(CURDIR)/build/handoff/bad

handoff-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	head -c $$(( $$(stat -c %s $(handoff_netlist)) / 2 )) $(handoff_netlist) > $(HANDOFF_BAD)/truncated.v
	! $(MAKE) --no-print-directory handoff HANDOFF_VIEWS=cat_chip.v \
	  HANDOFF_NETLIST=$(HANDOFF_BAD)/truncated.v HANDOFF_DIR=$(HANDOFF_BAD)/truncated \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/truncated.log 2>&1
	test ! -e $(HANDOFF_BAD)/truncated/cat_chip.v
	grep -q "cat_chip.v .*FLW-1207.* is not the netlist of" $(HANDOFF_BAD)/truncated/MANIFEST
	! $(MAKE) --no-print-directory handoff HANDOFF_VIEWS=cat_chip.v \
	  HANDOFF_NETLIST=$(HANDOFF_BAD)/missing.v HANDOFF_DIR=$(HANDOFF_BAD)/missing \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/missing.log 2>&1
	test ! -e $(HANDOFF_BAD)/missing/cat_chip.v
	grep -q "cat_chip.v .*No rule to make target .*missing.v" $(HANDOFF_BAD)/missing/MANIFEST
	head -c 50000000 $(handoff_gds) > $(HANDOFF_BAD)/truncated.gds
	! $(MAKE) --no-print-directory handoff HANDOFF_VIEWS=cat_chip.gds \
	  HANDOFF_GDS=$(HANDOFF_BAD)/truncated.gds HANDOFF_DIR=$(HANDOFF_BAD)/truncated_gds \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/truncated_gds.log 2>&1
	test ! -e $(HANDOFF_BAD)/truncated_gds/cat_chip.gds
	grep -q "cat_chip.gds .*FAIL gds: .*cannot be read" $(HANDOFF_BAD)/truncated_gds/MANIFEST
	mkdir -p $(HANDOFF_BAD)/orphan/parasitics
	! $(MAKE) --no-print-directory handoff HANDOFF_VIEWS=cat_chip_typ_1p20V_25C.spef \
	  HANDOFF_SPEF_DIR=$(HANDOFF_BAD)/orphan/parasitics HANDOFF_DIR=$(HANDOFF_BAD)/orphan_spef \
	  HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/orphan_spef.log 2>&1
	test ! -e $(HANDOFF_BAD)/orphan_spef/cat_chip_typ_1p20V_25C.spef
	grep -q "cat_chip_typ_1p20V_25C.spef .*FAIL spef: no sign-off report" $(HANDOFF_BAD)/orphan_spef/MANIFEST
	mkdir -p $(HANDOFF_BAD)/no_arc
	{ cat $(handoff_dir)/cat_chip_func.sdc; echo; cat tests/cases/model_out_valid_cut.sdc; } \
	  > $(HANDOFF_BAD)/no_arc/cat_chip_func.sdc
	ln -sf $(handoff_dir)/cat_chip_typ_1p20V_25C.spef $(HANDOFF_BAD)/no_arc/
	! $(MAKE) --no-print-directory $(HANDOFF_BAD)/no_arc/cat_chip_typ_1p20V_25C.lib \
	  -o $(HANDOFF_BAD)/no_arc/cat_chip_func.sdc -o $(HANDOFF_BAD)/no_arc/cat_chip_typ_1p20V_25C.spef \
	  HANDOFF_DIR=$(HANDOFF_BAD)/no_arc HANDOFF_WORK=$(HANDOFF_BAD)/work > $(HANDOFF_BAD)/no_arc.log 2>&1
	test ! -e $(HANDOFF_BAD)/no_arc/cat_chip_typ_1p20V_25C.lib
	grep -q "FLW-1215.* for 1 ports (out_valid)" $(HANDOFF_BAD)/no_arc.log
	@echo "handoff-bad: a truncated or missing netlist, a truncated GDS, unclaimed parasitics and a model without an out_valid arc each stop their view"
