# Tortosa-TXC build

# Levels
# txc is the block, and txc_compact implements release 1.1 in the outline of the second floorplan.
LEVEL ?= txc
DESIGN := $(LEVEL)
BUILD_DIR ?= build/$(DESIGN)
THREADS ?= 4
PREFETCH_DEPTH ?= 2
export LEVEL BUILD_DIR THREADS PREFETCH_DEPTH

YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

# Detailed routing takes a lock, so that levels built side by side route one at a time
ROUTE_LOCK := build/route.lock
ROUTE_RUN = flock $(ROUTE_LOCK) $(OPENROAD_RUN)

STAMP_DIR := $(BUILD_DIR)/stamps
LOG_DIR := $(BUILD_DIR)/logs
REPORT_DIR := $(BUILD_DIR)/reports
SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
PLACED_DB := $(BUILD_DIR)/4_place.odb

FLOW_COMMON := flow/common.tcl
SDC_FILES := constraints/txc_func.sdc constraints/txc_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all synth synth-units synth-timing cases bench bench-random bench-random-fault ci ci-flow early check signoff clean FORCE
all: place

# Content stamps
# A stage reruns when the checksum of its inputs changes, never on a date alone.
# The stamp file is rewritten only when that checksum differs from the one it holds.
# $(call update_stamp,STAMP,FILES,VALUES)
define update_stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# Hash the part of a design description that synthesis reads, so that a change
# of the bench's runs alone reruns no stage
# $(call synth_keys,DESIGN_JSON)
synth_keys = $(shell python3 -c 'import json, hashlib, sys; d = json.load(open(sys.argv[1])); print(hashlib.sha256(json.dumps([d["top"], d["files"], d.get("inc")]).encode()).hexdigest()[:16])' $(1))

# Run a stage with its log, and show the log's end when it fails
# $(call run_logged,LOG,COMMAND)
define run_logged
@mkdir -p $(LOG_DIR) $(REPORT_DIR)
@echo "running $(notdir $(1))"
@$(2) > $(1) 2>&1 || { tail -40 $(1); echo "failed, see $(1)"; exit 1; }
endef

# Synthesis
# The compact derivative takes the netlist of release 1.1, which its rules below copy.
ifneq ($(LEVEL),txc_compact)
$(STAMP_DIR)/synth.sum: FORCE
	$(call update_stamp,$@,$(RTL_FILES) $(FLOW_COMMON) flow/synth.tcl flow/abc_delay.script,PREFETCH_DEPTH=$(PREFETCH_DEPTH) design=$(call synth_keys,design.json))

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	$(call run_logged,$(LOG_DIR)/1_synth.log,$(YOSYS) -c flow/synth.tcl)
	@grep -E ' cells$$|Chip area' $(REPORT_DIR)/synth_cells.txt
endif

synth: $(SYNTH_NETLIST)

# Cell counts of each unit, from a run that keeps the hierarchy
synth-units: $(STAMP_DIR)/synth.sum
	$(call run_logged,$(LOG_DIR)/1_synth_units.log,env SYNTH_UNITS=1 $(YOSYS) -c flow/synth.tcl)
	@echo "wrote $(REPORT_DIR)/synth_units.txt"

# Slow-corner timing of the netlist, before placement
synth-timing: $(SYNTH_NETLIST)
	$(call run_logged,$(LOG_DIR)/1_synth_timing.log,$(OPENROAD_RUN) flow/synth_timing.tcl)
	@grep -E '^worst|^tns' $(REPORT_DIR)/synth_timing.txt

# Floorplan, power grid, placement and later stages
include flow/pnr.mk
include flow/route.mk
include flow/eco.mk
include flow/final.mk

# Release 1.1, a functional ECO on the final database
include eco/eco1.mk

# Release 1.2, the compact derivative of release 1.1
include flow/compact.mk

# The project's own checks of the final database and the targets that sign-off does not measure
include flow/gatesim.mk
include flow/measure.mk

# Continuous integration
# The flow through placement fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(PLACED_DB)
	$(call run_logged,$(LOG_DIR)/check_place.log,$(OPENROAD_RUN) scripts/check_place.tcl)
	@grep -E '^(PASS|FAIL)' $(LOG_DIR)/check_place.log

early: $(PLACED_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DB)

check: $(PLACED_DB)
	scripts/check_floorplan

CI_STEPS := cases bench eco1-bench ci-flow early check

# Generated test inputs must equal what their generator writes now
cases:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
SIGNOFF_CORES ?= 8
# Extra arguments of the whole sign-off run, such as --record
SIGNOFF_FLAGS ?=
bench:
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) || status=1; \
	echo "== bench-random"; \
	$(MAKE) --no-print-directory bench-random || status=1; \
	exit $$status

# Every bench run from random power-up values, seeds 1 and 2
# The sign-off bench starts every flop at zero, so a reset that fails to clear one is seen only here.
BENCH_RANDOM_DIR ?= $(BUILD_DIR)/bench_random
BENCH_RANDOM = python3 scripts/bench_random_start --seeds 1,2 --threads $(SIGNOFF_CORES)
bench-random:
	$(BENCH_RANDOM) --work-dir $(BENCH_RANDOM_DIR)

# Show the runs failing once the resets are low from time zero, so that the reset
# synchronizers see no falling edge and clear only at their first clock edge
bench-random-fault:
	$(BENCH_RANDOM) --work-dir $(BENCH_RANDOM_DIR)_fault --extra +reset_from_zero \
	  --expect-failure 'pair_valid is not low during core reset'

# The derivative's placement runs beside the steps of the block, once the 1.1 netlist is made,
# and counts as one step.
COMPACT_CI_LOG := $(COMPACT_DIR)/ci.log

ci:
	@passed=0; failed=0; placed=yes; \
	echo "== eco1-synth"; \
	if $(MAKE) --no-print-directory eco1-synth; then \
	  mkdir -p $(COMPACT_DIR); \
	  $(MAKE) --no-print-directory compact-ci-flow COMPACT_THREADS=4 > $(COMPACT_CI_LOG) 2>&1 & compact=$$!; \
	  compact_start=$$(date +%s); \
	else \
	  echo "FAIL compact-ci (not run, the 1.1 netlist was not made)"; failed=$$((failed + 1)); compact=""; \
	fi; \
	for step in $(CI_STEPS); do \
	  if [ $$placed = no ] && [ $$step != bench ]; then \
	    echo "FAIL $$step (not run, the flow did not reach placement)"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "PASS $$step ($$(( $$(date +%s) - start )) s)"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$step ($$(( $$(date +%s) - start )) s)"; failed=$$((failed + 1)); \
	    if [ $$step = ci-flow ] && [ ! -f $(PLACED_DB) ]; then placed=no; fi; \
	  fi; \
	done; \
	if [ -n "$$compact" ]; then \
	  echo "== compact-ci"; \
	  if wait $$compact; then result=PASS; passed=$$((passed + 1)); else result=FAIL; failed=$$((failed + 1)); fi; \
	  cat $(COMPACT_CI_LOG); \
	  echo "$$result compact-ci ($$(( $$(date +%s) - compact_start )) s)"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Sign-off
# One run builds every level to GDS, runs the sign-off command, builds the hand-off views,
# runs the project's own checks and writes the hand-off report: the block, then the release
# 1.1 ECO on its final database, and beside them the compact derivative, whose log is shown at
# the end. Each level goes on past a failed step, so that one run shows every miss, and the
# run fails at the end when any step failed. Each step is a recipe line of its own, so that
# make -n runs none of them, and a failed step leaves its name in the level's failed list.
# The two chains take turns at the sign-off command, which rewrites runs/signoff.csv with
# --record, and at detailed routing, whose memory allows one run at a time.
OWN_CHECKS := scan-shift four-state own-measures views-check
SIGNOFF_FAILED = $(BUILD_DIR)/signoff_failed.txt
SIGNOFF_LOCK := build/signoff.lock
COMPACT_SIGNOFF_LOG := $(COMPACT_DIR)/signoff.log

# $(call signoff_make_step,TARGET,FAILED_LIST)
define signoff_make_step
	@echo "== $(1)"
	+@$(MAKE) --no-print-directory $(1) || echo "$(1)" >> $(2)

endef

# $(call signoff_verdict,FAILED_LIST)
signoff_verdict = @if [ -s $(1) ]; then echo "failed steps: $$(paste -sd, $(1))"; exit 1; fi

signoff-level:
	@mkdir -p $(BUILD_DIR) && rm -f $(SIGNOFF_FAILED)
	+@$(MAKE) --no-print-directory gds || echo gds >> $(SIGNOFF_FAILED)
	@echo "== signoff run"
	@flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || echo "signoff run" >> $(SIGNOFF_FAILED)
	$(foreach step,views check $(OWN_CHECKS) handoff,$(call signoff_make_step,$(step),$(SIGNOFF_FAILED)))
	@echo "== own checks"
	@cat $(REPORT_DIR)/own/*.txt || echo "own check verdicts" >> $(SIGNOFF_FAILED)
	$(call signoff_verdict,$(SIGNOFF_FAILED))

ECO1_SIGNOFF_FAILED = $(ECO1_DIR)/signoff_failed.txt

signoff-eco1:
	@mkdir -p $(ECO1_DIR) && rm -f $(ECO1_SIGNOFF_FAILED)
	$(foreach step,eco1 eco1-timing eco1-signoff eco1-check-fault eco1-own-checks eco1-handoff,$(call signoff_make_step,$(step),$(ECO1_SIGNOFF_FAILED)))
	@echo "== eco1 own checks"
	@cat $(ECO1_REPORTS)/own/*.txt || echo "eco1 own check verdicts" >> $(ECO1_SIGNOFF_FAILED)
	$(call signoff_verdict,$(ECO1_SIGNOFF_FAILED))

signoff:
	@mkdir -p $(BUILD_DIR) $(COMPACT_DIR)
	+@$(MAKE) --no-print-directory eco1-synth
	+@echo "== txc_compact, beside txc, logged in $(COMPACT_SIGNOFF_LOG)"; \
	$(COMPACT_MAKE) signoff-level > $(COMPACT_SIGNOFF_LOG) 2>&1 & compact=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory signoff-level || failed="$$failed txc"; \
	$(MAKE) --no-print-directory signoff-eco1 || failed="$$failed txc_eco1"; \
	wait $$compact || failed="$$failed txc_compact"; \
	echo "== txc_compact"; cat $(COMPACT_SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "levels with failed steps:$$failed"; exit 1; fi

clean:
	rm -rf $(BUILD_DIR)
