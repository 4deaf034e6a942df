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
include scripts/scripts.mk

# Test command of the README
.PHONY: ci unit-tests
CI_SIGNOFF_GROUPS ?= lock,design,bench,coverage,mutants,goals

unit-tests:
	tests/unit/detector/run.sh
	tests/unit/ports/run.sh
	tests/unit/infra/run.sh
	tests/unit/manager/run.sh
	tests/occ/run.sh

ci:
	tests/run_checks.sh \
	    model "make --no-print-directory model-test" \
	    unit-detector "tests/unit/detector/run.sh" \
	    unit-ports "tests/unit/ports/run.sh" \
	    unit-infra "tests/unit/infra/run.sh" \
	    unit-manager "tests/unit/manager/run.sh" \
	    occ "tests/occ/run.sh" \
	    check-runner "! tests/run_checks.sh bad false" \
	    signoff-function "signoff run signoff/faial_det.toml --only $(CI_SIGNOFF_GROUPS) -j $(THREADS) --out build/ci/signoff" \
	    flow "make --no-print-directory ci-flow THREADS=$(THREADS)" \
	    floorplan-check-fails "make --no-print-directory check-floorplan-case THREADS=$(THREADS)"
