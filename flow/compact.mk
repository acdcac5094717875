# Release 1.2, the compact derivative of release 1.1
# The derivative runs the block's rules in a folder of its own, with the figures of
# flow/levels/txc_compact.tcl, from the netlist of release 1.1 on.

COMPACT_DIR := build/txc_compact
COMPACT_THREADS ?= 8
COMPACT_MAKE = $(MAKE) --no-print-directory LEVEL=txc_compact BUILD_DIR=$(COMPACT_DIR) THREADS=$(COMPACT_THREADS) \
  MEASURE_DIR=build/measure_compact

.PHONY: compact-ci compact-ci-flow

ifeq ($(LEVEL),txc_compact)
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')
FOUR_STATE_ID := 54584302

# Take the netlist of release 1.1
# The copy follows the netlist's content alone, and never the ECO's rules, since the ECO
# runs beside this level in a sign-off run.
$(STAMP_DIR)/synth.sum: FORCE
	$(call update_stamp,$@,$(ECO1_NETLIST),)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.sum
	cp $(ECO1_NETLIST) $@
endif

# Run a target of the block's rules on the derivative, such as make compact-place
compact-%: eco1-synth
	+@$(COMPACT_MAKE) $*

# Place the derivative, check its floorplan and run the early sign-off checks
# compact-ci-flow leaves the ECO's rules alone, so that it can run beside them once the 1.1
# netlist is made.
compact-ci: eco1-synth
	+@$(MAKE) --no-print-directory compact-ci-flow

compact-ci-flow:
	+@$(COMPACT_MAKE) ci-flow
	+@$(COMPACT_MAKE) check
	+@$(COMPACT_MAKE) early
