# Embayment-SBS build

SHELL := /bin/bash
BUILD := build
THREADS ?= 8

.PHONY: all
all: bench

-include tb/bench.mk
-include formal/model.mk
-include flow/synth.mk
-include flow/pnr.mk
-include flow/route.mk
-include flow/targets.mk
-include flow/flat.mk
-include tb/netlist.mk
-include flow/signoff.mk
-include flow/handoff.mk
-include eco/eco.mk

# Continuous integration, as .ci/run calls it
.PHONY: ci
ci:
	THREADS=$(THREADS) scripts/ci.sh
