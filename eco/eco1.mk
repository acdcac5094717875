# Release 1.1, a functional ECO on the 1.0 database

ECO1_DIR := build/txc_eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_PATCHES := eco/txc_eco1_rtl.patch eco/txc_eco1_bench.patch
ECO1_SOURCES := rtl tb model sim tests flow design.json
ECO1_DESIGN := $(ECO1_DIR)/design.json
ECO1_NETLIST := $(ECO1_DIR)/1_synth.v
ECO1_PLAN := $(ECO1_DIR)/eco1_plan.tcl
ECO1_DB := $(ECO1_DIR)/8_final.odb
ECO1_GDS := $(ECO1_DIR)/final.gds
ECO1_REPORTS := $(ECO1_DIR)/reports
ECO1_LOGS := $(ECO1_DIR)/logs
ECO1_STAMPS := $(ECO1_DIR)/stamps
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_START_DB := $(FINAL_DB)
ECO1_START_NETLIST := $(VIEWS_DIR)/txc_top.v
ECO1_CONFIG := signoff/txc_eco1.toml
ECO1_ENV = env BUILD_DIR=$(ECO1_DIR) THREADS=$(THREADS)
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM
ECO1_FINDER = python3 eco/find_cuts.py $(foreach macro,$(MACROS),--macro-lib $(KIT_LIB_DIR)/$(macro).lib)
ECO1_SOURCE_FILES = $(shell find $(ECO1_SOURCES) -type f | sort)

.PHONY: eco1 eco1-cases eco1-sources eco1-synth eco1-views eco1-timing eco1-check-fault eco1-signoff eco1-own-checks eco1-handoff eco1-bench

# Copy the frozen sources and apply the patches
# Sign-off reads the design description and runs the bench from the project root, so a second
# copy of it names the patched files from there, and each bench run reads the patched cases.
$(ECO1_STAMPS)/sources.sum: FORCE
	$(call update_stamp,$@,$(ECO1_SOURCE_FILES) $(ECO1_PATCHES) eco/eco1.mk,)

$(ECO1_DESIGN): $(ECO1_STAMPS)/sources.sum
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC) $(ECO1_LOGS) $(ECO1_REPORTS)
	@cp -r $(ECO1_SOURCES) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "applying $$patch"; patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; b = d["bench"]; b["files"] = [p + f for f in b["files"]]; \
	  b["data"] = [p + f for f in b["data"]]; b["plusargs"] = [a + " +cases=" + p + "tests/cases" for a in b["plusargs"]]; \
	  d["model"] = p + d["model"]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(ECO1_SRC)/design.json $(ECO1_SRC) $@
	@echo "wrote $@"

eco1-sources: $(ECO1_DESIGN)

# Generated test inputs of the patched copy must equal what its generator writes
eco1-cases: $(ECO1_DESIGN)
	@cp -r $(ECO1_SRC)/tests/cases $(ECO1_DIR)/cases_patched
	python3 $(ECO1_SRC)/model/gen_cases.py
	diff -r $(ECO1_DIR)/cases_patched $(ECO1_SRC)/tests/cases
	@rm -rf $(ECO1_DIR)/cases_patched

# Synthesize the patched RTL on its own, as the reference of the equivalence check
$(ECO1_STAMPS)/synth.sum: $(ECO1_DESIGN) FORCE
	$(call update_stamp,$@,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)) \
	  $(ECO1_SRC)/flow/common.tcl $(ECO1_SRC)/flow/synth.tcl $(ECO1_SRC)/flow/abc_delay.script,PREFETCH_DEPTH=$(PREFETCH_DEPTH) design=$(call synth_keys,$(ECO1_SRC)/design.json))

$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.sum
	$(call run_logged,$(ECO1_LOGS)/1_synth.log,$(ECO1_ENV) $(YOSYS) -c $(ECO1_SRC)/flow/synth.tcl)
	@grep -E ' cells$$|Chip area' $(ECO1_REPORTS)/synth_cells.txt

eco1-synth: $(ECO1_NETLIST)

# Find the change's place in the 1.0 netlist
$(ECO1_STAMPS)/plan.sum: $(ECO1_START_NETLIST) FORCE
	$(call update_stamp,$@,$(ECO1_START_NETLIST) eco/find_cuts.py eco/netlist_sim.py,)

$(ECO1_PLAN): $(ECO1_STAMPS)/plan.sum
	@mkdir -p $(ECO1_LOGS) $(ECO1_REPORTS)
	$(call run_logged,$(ECO1_LOGS)/eco1_plan.log,$(ECO1_FINDER) find $(ECO1_START_NETLIST) $@)
	@tail -1 $(ECO1_LOGS)/eco1_plan.log

# Edit, place and route the change on the 1.0 routed database
# The stage's database is kept only when the patched netlist matches the patched RTL's.
$(ECO1_STAMPS)/eco1.sum: $(ECO1_START_DB) $(ECO1_PLAN) $(ECO1_NETLIST) FORCE
	$(call update_stamp,$@,$(ECO1_START_DB) $(ECO1_PLAN) $(ECO1_NETLIST) $(FLOW_COMMON) eco/eco1.tcl,)

$(ECO1_DB): $(ECO1_STAMPS)/eco1.sum
	@rm -f $@
	$(call run_logged,$(ECO1_LOGS)/eco1.log,$(ECO1_ENV) ECO_START_DB=$(ECO1_START_DB) ECO_PLAN=$(ECO1_PLAN) \
	  $(ROUTE_RUN) eco/eco1.tcl)
	$(call run_logged,$(ECO1_LOGS)/eco1_compare.log,$(ECO1_FINDER) check $(ECO1_DIR)/8_final.v $(ECO1_NETLIST))
	@tail -3 $(ECO1_LOGS)/eco1_compare.log
	@mv -f $(ECO1_DIR)/8_final_edit.odb $@
	@cat $(ECO1_REPORTS)/eco1.rpt

# Show the comparison failing once the first cut gate of counter 5 is taken out again
eco1-check-fault: $(ECO1_DB)
	$(call expect_failure,eco1-compare,$(ECO1_FINDER) check --seeds 1 \
	  --bypass $$(grep -o 'eco1_clear_5_[0-9a-z_]*' $(ECO1_DIR)/8_final.v | grep -v '_y$$' | head -1) \
	  $(ECO1_DIR)/8_final.v $(ECO1_NETLIST))

# Layout stream and hand-off views of the ECO database
$(ECO1_GDS): $(ECO1_DB)
	$(call run_logged,$(ECO1_LOGS)/9_gds.log,$(PYTHON_EXE) flow/gds.py $(ECO1_DIR)/8_final.def $@ \
	  $(foreach macro,$(MACROS),--macro-lef $(KIT_DIR)/lef/$(macro).lef --black-box $(macro)))

$(ECO1_VIEWS)/txc_top.lef: $(ECO1_DB)
	$(call run_logged,$(ECO1_LOGS)/9_views_abstract.log,$(ECO1_ENV) VIEW=abstract $(OPENROAD_RUN) flow/views.tcl)

$(ECO1_VIEWS)/txc_top_%.lib: $(ECO1_DB)
	$(call run_logged,$(ECO1_LOGS)/9_views_$*.log,$(ECO1_ENV) VIEW=corner CORNER=$* $(OPENROAD_RUN) flow/views.tcl)

$(ECO1_VIEWS)/txc_%.sdc: $(ECO1_VIEWS)/txc_top_SS.lib
	$(call run_logged,$(ECO1_LOGS)/9_views_sdc_$*.log,$(ECO1_ENV) VIEW=sdc MODE=$* $(OPENROAD_RUN) flow/views.tcl)

eco1-views: $(ECO1_GDS) $(ECO1_VIEWS)/txc_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/txc_top_$(corner).lib) \
  $(ECO1_VIEWS)/txc_func.sdc $(ECO1_VIEWS)/txc_shift.sdc

eco1: eco1-views

# Timing before and after the ECO, in each mode
ECO1_TIMING = $(foreach mode,func shift,$(ECO1_REPORTS)/timing_before_$(mode).rpt $(ECO1_REPORTS)/timing_after_$(mode).rpt)
$(ECO1_REPORTS)/timing_before_%.rpt: $(ECO1_START_DB)
	$(call run_logged,$(ECO1_LOGS)/timing_before_$*.log,$(ECO1_ENV) TIMING_DB=$(ECO1_START_DB) TIMING_MODE=$* \
	  TIMING_REPORT=$@ $(OPENROAD_RUN) eco/eco1_timing.tcl)

$(ECO1_REPORTS)/timing_after_%.rpt: $(ECO1_DB)
	$(call run_logged,$(ECO1_LOGS)/timing_after_$*.log,$(ECO1_ENV) TIMING_DB=$(ECO1_DB) TIMING_MODE=$* \
	  TIMING_REPORT=$@ $(OPENROAD_RUN) eco/eco1_timing.tcl)

eco1-timing: $(ECO1_TIMING)
	@cat $(ECO1_TIMING)

# Sign-off of the ECO configuration
eco1-signoff: eco1
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The project's own checks and the hand-off report on the ECO database
# The 1.0 rules would rebuild a final database of their own folder, so each check is given
# the ECO database by its absolute path.
ECO1_CHECK_VARS = BUILD_DIR=$(ECO1_DIR) REPORT_DIR=$(ECO1_REPORTS) MEASURE_DIR=build/measure_eco1 FOUR_STATE_ID=54584302 \
  GATESIM_DB=$(abspath $(ECO1_DB)) GATESIM_SCAN_REPORT=$(REPORT_DIR)/scan_chains.rpt \
  MEASURE_FINAL_DB=$(abspath $(ECO1_DB)) MEASURE_NETLIST=$(ECO1_NETLIST) \
  MEASURE_FLOORPLAN_DB=$(FLOORPLAN_DB) VIEWS_DIR=$(ECO1_VIEWS) FINAL_GDS=$(ECO1_GDS) \
  RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)"

eco1-own-checks: eco1
	@status=0; for check in $(OWN_CHECKS); do \
	  echo "== eco1 $$check"; $(MAKE) --no-print-directory $$check $(ECO1_CHECK_VARS) || status=1; \
	done; exit $$status

eco1-handoff: eco1
	$(MAKE) --no-print-directory handoff $(ECO1_CHECK_VARS)

# Bench of the patched RTL, for continuous integration
eco1-bench: eco1-cases
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/txc_eco1_ci
