SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := build
THREADS ?= 4
PYTHON ?= python3

# ASAP7 KIT
# Every level reads the slow corner for synthesis and placement. The first threshold named is the one that the
# flow takes for taps, ties and fill.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS := LVT RVT SLVT
asap7_tag = $(patsubst %VT,%,$(1))
asap7_liberty = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(call asap7_liberty,SS)
LIBS_FF := $(call asap7_liberty,FF)
LIBS_TT := $(call asap7_liberty,TT)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)
PRIMARY_TAG := $(call asap7_tag,$(firstword $(ASAP7_VTS)))
TAP_CELL := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
SITE := asap7sc7p5t

# Spare cells of one group and their counts, on the primary threshold. The kit has no multiplexer cell, so the
# AO22 serves as one with a spare inverter on its select. The plain register is a scan flop, so that a register
# made from it can join a chain; the kit has no scan flop with set and reset.
SPARE_KIT := $(foreach cell,INVx2:2 BUFx2:1 NAND2x1:2 NOR2x1:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 AO22x1:1 \
  SDFHx1:1 DFFASRHQNx1:1 TIEHIx1:1 TIELOx1:1,$(word 1,$(subst :, ,$(cell)))_ASAP7_75t_$(PRIMARY_TAG) $(word 2,$(subst :, ,$(cell))))

# Threshold mix of a netlist by the kit's cell name endings. $(1) netlist, $(2) report, $(3) largest SLVT share
define vt_share
	@awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / { n++; if ($$1 ~ /_SL$$/) s++; else if ($$1 ~ /_L$$/) l++; else r++ } \
	  END { printf "cells %d LVT %d RVT %d SLVT %d SLVT share %.3f\n", n, l, r, s, s / n }' $(1) | tee $(2)
	@awk -v max=$(3) '{ if ($$NF > max) { print "SLVT share " $$NF " is over " max; exit 1 } }' $(2)
endef

# Flops without a scan twin, the scan flops and clock gates themselves (only instantiated gates are wanted),
# latches, and the platform's weak cells.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# CONTENT STAMPS
# A stamp holds the checksums of a step's inputs and the settings it reads. It is rewritten only when these
# change, so a step reruns when the content of its inputs changes, not when a file is merely touched.
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "tile-synth tile-gpl tile-place tile-equiv tile-early check-floorplan-tile ci"

# The own checks judge the top's layout in CHECK_TOP and the RTL and bench that CHECK_SOURCE/design.json names.
CHECK_TOP ?= $(BUILD)/top
CHECK_SOURCE ?= .

include tools/tools.mk
include flow/tile.mk
include flow/top.mk
-include flow/checks.mk flow/sims.mk flow/idle.mk flow/handoff.mk

# LANDING CHECK
# The function checks run beside the tile's flow, which stops after global placement, and the top's synthesis
# with its early sign-off on the netlist.
.PHONY: ci ci-function ci-tile ci-top
ci:
	$(MAKE) -k -j 3 ci-function ci-tile ci-top

ci-function:
	signoff run signoff/asm_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/top_function
	signoff run signoff/asm_tile.toml --only lock,design --out $(BUILD)/ci/tile_function
	$(MAKE) window-64
	$(MAKE) window-64-unmended

ci-tile:
	$(MAKE) -k tile-gpl tile-equiv check-floorplan-tile tile-early TILE_CHECK_STAGE=4_gpl

ci-top:
	$(MAKE) top-synth
	signoff run signoff/asm_top.toml --early $(TOP_BUILD)/synth.v --out $(TOP_BUILD)/early_synth

# WHOLE SIGN-OFF
# From a clean checkout: the tile and the top to GDS, their pictures and views, and their whole sign-off runs
# (the tile's first, which the top's check of its blocks reads); then the hand-off views and the project's own
# checks, with release 1.0's RTL as the bad input of the rail-loss runs. The tile's sign-off runs beside the
# top's layout, whose stages keep THREADS so that they repeat exactly, with half the threads each. The own
# checks all run even where one fails, and make then fails. SIGNOFF_FLAGS passes --release or --record to the
# sign-off runs.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_HALF := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
.PHONY: signoff signoff-own signoff-layouts
signoff:
	$(MAKE) tile-final tile-views tile-picture
	$(MAKE) -j 2 tile-signoff signoff-layouts SIGNOFF_JOBS=$(SIGNOFF_HALF)
	$(MAKE) top-signoff
	$(MAKE) handoff
	$(MAKE) -k signoff-own

signoff-layouts:
	$(MAKE) top-final top-views top-picture

signoff-own: scan-shift-tile scan-shift-top power-sim power-sim-rail-loss-release rail-loss-hostile rail-loss-hostile-release \
  xcheck flat-timing measure \
  check-floorplan-top-latest check-floorplan-bad tile-idle-check tile-idle-check-bad handoff-check handoff-check-bad \
  hold-buffers hold-buffers-bad
