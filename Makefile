# Sorong-DMAP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Tools
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON := python3
# The stock flow runs as a separate make, so that make -n stays a dry run
ORFS_MAKE := make
OPENROAD := openroad
STAMP := $(PYTHON) scripts/stamp.py
RUN_STAGE := $(PYTHON) scripts/run_stage.py

# Threads
# Pinned so that runs repeat exactly. Every stage's stamp carries the count,
# so another count would redo every stage: a NUM_CORES given on make's
# command line is overridden here (run T's trace target, given NUM_CORES=4,
# redid the partition from synthesis before it was stopped).
override NUM_CORES := 8
export NUM_CORES
export OMP_NUM_THREADS := $(NUM_CORES)

# Yosys's ABC hangs where TMPDIR is long
export TMPDIR := /tmp

# Shared stage scripts
export FLOW_COMMON := flow/common
COMMON_TCL := $(wildcard flow/common/*.tcl)
FLOW_SCRIPTS := scripts/stamp.py scripts/run_stage.py

# Synthesis cells barred on make's command line
# The platform's config overwrites DONT_USE_CELLS from a design config.
# DFFHQx4 and DFFLQx4 have no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*

# Run an OpenROAD stage: $(call openroad_stage,LEVEL_DIR,STAGE_DIR,NAME,SCRIPT,INPUT,SDC,CORNERS)
define openroad_stage
	LEVEL_DIR=$(1) STAGE_DIR=$(2) STAGE_NAME=$(3) STAGE_INPUT=$(5) STAGE_SDC=$(6) \
	STAGE_CORNERS="$(7)" \
	$(RUN_STAGE) $(2) -- $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) $(4)
endef

.PHONY: all FORCE
all: part-place

FORCE:

include flow/dmap_part/rules.mk
-include flow/sorong_dmap/rules.mk
include flow/ci.mk
include flow/signoff.mk
# The own checks, each in a file of its own
-include flow/measure.mk flow/flat.mk flow/scan_sim.mk
# Hand-off views for chip integration
include flow/handoff.mk
