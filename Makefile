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
