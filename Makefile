# =============================================================================
# Makefile : build, check and sign off the engine
# =============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS := 4
PYTHON  ?= python3
STAGE   := $(PYTHON) flow/common/stage.py

include $(sort $(wildcard flow/common/*.mk))
include $(sort $(wildcard tools/*.mk))
include $(sort $(filter-out flow/common/%,$(wildcard flow/*/*.mk)))

.PHONY: all synth floorplan place route ci signoff

all: place

# -----------------------------------------------------------------------------
# Levels in order, slice first
# -----------------------------------------------------------------------------
synth: slice-synth
floorplan: slice-floorplan
place: slice-place
route: slice-final slice-views

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
ci:
	bash flow/common/ci.sh

# SIGNOFF_ARGS=--record writes a run's figures to runs/signoff.csv, which
# later runs are held to.
SIGNOFF_ARGS ?=

# Each level adds its own run, the slice's first; the own checks and the
# hand-off views follow both runs.
signoff: slice-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory -k checks
	$(MAKE) --no-print-directory handoff
