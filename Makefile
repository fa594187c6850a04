# =============================================================================
# Makefile : build, check and sign off the engine
# =============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS := 4
PYTHON  ?= python3
STAGE   := $(PYTHON) flow/common/stage.py

# Copies a file only when its content differs, through a temporary name in
# the same folder, so that a reader never sees half a file and a second make
# rewrites nothing.
copy_changed = cmp -s $(1) $(2) || { cp $(1) $(2).part && mv -f $(2).part $(2); }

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

# Steps of make signoff in the order they run. A level's whole run goes after
# the runs of the levels that it contains and before the own checks.
SIGNOFF_STEPS := slice-signoff top-signoff checks handoff

signoff: $(SIGNOFF_STEPS)

# Under make signoff each step waits for the one before it. Only one whole run
# may go at a time, the engine's run reads the slice's verdict, and the checks
# read both runs. The inputs of every step are still made as soon as make -j
# finds room. The order is set only when signoff is a goal, so that make
# top-signoff alone still runs the engine's sign-off alone.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
signoff_before :=
$(foreach step,$(SIGNOFF_STEPS),$(if $(signoff_before),$(eval $(step): | $(signoff_before)))$(eval signoff_before := $(step)))
endif

# -----------------------------------------------------------------------------
# README picture of the routed engine
# -----------------------------------------------------------------------------
.PHONY: doc-picture
doc-picture: top-final slice-views
	@env QT_QPA_PLATFORM=offscreen FLOW_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_WIDTH=320 \
	  PICTURE_PNG=doc/layout.png openroad -exit -no_init -no_splash flow/top/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_doc.log 2>&1
	@echo "doc-picture: doc/layout.png"
