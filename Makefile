# Faial-DET build

export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make vectors    reference-model vectors for the bench"
	@echo "make bench      signoff lock, design and bench groups"
	@echo "make model      Murphi protocol models (outside CI)"
	@echo "make synth floorplan place cts route final    flow stages"
	@echo "make signoff    full rebuild and sign-off"

include model/model.mk
include murphi/murphi.mk
include tb/tb.mk
include flow/flow.mk
include flow/backend.mk
include scripts/scripts.mk
include scripts/own.mk
include scripts/handoff.mk

# Test command of the README
.PHONY: ci unit-tests
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants

unit-tests:
	tests/unit/detector/run.sh
	tests/unit/ports/run.sh
	tests/unit/infra/run.sh
	tests/unit/manager/run.sh
	tests/occ/run.sh

# The sign-off groups and the flow take most of the time, so they start
# first, side by side, each on half of the threads.
CI_HALF = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))

ci:
	CHECK_JOBS=3 tests/run_checks.sh \
	    flow "make --no-print-directory ci-flow THREADS=$(CI_HALF)" \
	    signoff-function "signoff run signoff/faial_det.toml --only $(CI_SIGNOFF_GROUPS) -j $(CI_HALF) --out build/ci/signoff" \
	    model "make --no-print-directory model-test" \
	    unit-detector "tests/unit/detector/run.sh" \
	    unit-ports "tests/unit/ports/run.sh" \
	    unit-infra "tests/unit/infra/run.sh" \
	    unit-manager "tests/unit/manager/run.sh" \
	    occ "tests/occ/run.sh" \
	    check-runner "! tests/run_checks.sh bad false && ! CHECK_JOBS=2 tests/run_checks.sh good true bad false" \
	    wait "" \
	    capture-exceptions "make --no-print-directory check-capture" \
	    capture-exceptions-fail "make --no-print-directory check-capture-case" \
	    floorplan-check-fails "make --no-print-directory check-floorplan-case THREADS=$(THREADS)"

# Full sign-off
# Builds the block to its GDS, then writes the hand-off views and runs the
# sign-off command on every check and mode and the project's own checks on
# the routed database, side by side. Every step runs even when another
# fails, and the target fails if any did.
.PHONY: signoff
SIGNOFF_DIR ?= build/signoff/$(DESIGN)

signoff:
	$(MAKE) --no-print-directory gds THREADS=$(THREADS)
	CHECK_JOBS=7 tests/run_checks.sh \
	    views "$(MAKE) --no-print-directory views THREADS=$(THREADS)" \
	    signoff "signoff run signoff/$(DESIGN).toml -D flow_dir=$(FLOW_DIR) -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS)" \
	    clock-report "$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(FLOW_DIR)/final.spef" \
	    clock-slew "$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SLEW_SPEF=$(FLOW_DIR)/final.spef" \
	    own-checks "$(MAKE) --no-print-directory own-checks SHIFT_DATABASE=$(FLOW_DIR)/final.odb RESET_NETLIST=$(FLOW_DIR)/final.v SLVT_DATABASE=$(FLOW_DIR)/final.odb POWER_DESIGN=$(FLOW_DIR)/final.v POWER_SPEF=$(FLOW_DIR)/final.spef" \
	    floorplan "$(MAKE) --no-print-directory check-floorplan CHECK_DATABASE=$(FLOW_DIR)/final.odb" \
	    occ-pulse "$(MAKE) --no-print-directory occ-pulse OCC_DATABASE=$(FLOW_DIR)/final.odb OCC_SPEF=$(FLOW_DIR)/final.spef" \
	    capture-exceptions "$(MAKE) --no-print-directory check-capture CAPTURE_DATABASE=$(FLOW_DIR)/final.odb"
