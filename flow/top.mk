TOP := asm_top
TOP_BUILD := $(BUILD)/top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/asm_tile.sv
TOP_SDC := constraints/asm_top.sdc
TOP_UPF := upf/asm_top.upf
TOP_FLOORPLAN_SCRIPTS := flow/top/read.tcl flow/top/floorplan.tcl flow/top/tiles.tcl flow/top/macros.tcl flow/top/straps.tcl flow/top/pins.tcl \
  flow/top/pdn.tcl flow/common/scan.tcl flow/common/modes.tcl $(wildcard $(PNR_HOOK_DIR)/top_floorplan.tcl $(PNR_HOOK_DIR)/top_pdn.tcl)
TOP_PLACE_SCRIPTS := flow/top/read.tcl flow/top/place.tcl flow/top/ports.tcl flow/common/scan.tcl flow/common/timing.tcl \
  flow/common/spares.tcl flow/common/modes.tcl $(wildcard $(PNR_HOOK_DIR)/repair_design.tcl) \
  $(wildcard $(PNR_HOOK_DIR)/top_place_setup.tcl $(PNR_HOOK_DIR)/top_global_place.tcl $(PNR_HOOK_DIR)/top_repair.tcl)
TOP_STAGE_SCRIPTS := flow/top/read.tcl flow/top/supplies.tcl flow/top/clock_tuning.tcl flow/common/open.tcl flow/common/timing.tcl \
  flow/common/modes.tcl flow/common/spares.tcl $(wildcard $(PNR_HOOK_DIR)/repair_design.tcl) \
  flow/top/drop.tcl flow/top/ports.tcl flow/top/bumps.csv

# VIEWS
# The tile is a hardened block read through its abstract and Liberty views. Either can be pointed at a
# stand-in on the command line while the tile is not yet placed.
TOP_TILE_LEF ?= $(BUILD)/tile/views/asm_tile.lef
TOP_TILE_LIB ?= $(BUILD)/tile/views/asm_tile_ss.lib
TOP_TILE_LIB_FF ?= $(BUILD)/tile/views/asm_tile_ff.lib
TOP_TILE_LIB_TT ?= $(BUILD)/tile/views/asm_tile_tt.lib
TOP_TILE_GDS ?= $(BUILD)/tile/final.gds
TOP_RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# A copy of the kit's typical view without its energy tables: each macro counts at the specified 1.5 mW.
TOP_RAM_LIB := $(BUILD)/kit/fakeregfile_128x64.lib

# SYNTHESIS
TOP_SLVT_MAX := 0.32

# FLOORPLAN
# Logic columns are sized from the slices' own cell area at this utilisation.
TOP_COLUMN_UTILISATION := 0.40
# Release 1.1's outline and pins (321.74 by 403.392 um) are kept. The rail-loss fix adds 241 registers to the
# slices, which at 0.40 would widen the edge column by 8 sites to 21.276 um and the L by 0.864 um.
TOP_EDGE_COLUMN := 20.844
# The scan pins of release 1.1, which the pin placer would move with the netlist.
TOP_SCAN_PINS := flow/top/scan_pins.csv
TOP_SLICE_PATTERN := ^u_slice[0-7][./]
TOP_TRACEBACK_PATTERN := u_traceback
TOP_TILE_TOP_MARGIN := 0
TOP_BLOCK_HALO := 0.5
# Band in front of the macro pins kept free for hold buffers, in um.
TOP_PIN_ROOM := 3.0
TOP_PIN_STEP := 0.384

# POWER GRID
TOP_M7_PITCH := 10.8
TOP_MESH_PITCH := 9.0

# PLACEMENT
TOP_PLACE_DENSITY := 0.60
# Spare groups of 16 cells: 50 groups are 800 cells, 1% of release 1.2's 80,567.
TOP_SPARE_GROUPS := 50

# CLOCK TREE AND ROUTING
# From the tree on, setup is repaired at the slow corner and hold at the fast one. The margins in ps are
# kept for the difference between the flow's extraction and sign-off's.
TOP_CORNERS := ss ff
# Clock nets keep to M4 and above, where the tree was priced, so that routing does not slow its leaves.
TOP_SIGNAL_LAYERS := M2-M7
TOP_CLOCK_LAYERS := M4-M7
TOP_LIBS_SS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
TOP_LIBS_FF := $(LIBS_FF) $(TOP_RAM_LIB) $(TOP_TILE_LIB_FF)
TOP_CTS_MAX_SKEW := 20
# Sizes tried for the clock buffer of each macro, and the delay chain of clk_axi with the gap it may leave, in ps.
TOP_RAM_CLOCK_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
TOP_RAM_CLOCK_TOLERANCE := 5
TOP_AXI_CHAIN_CELL := BUFx2_ASAP7_75t_R
TOP_AXI_CHAIN_STEP := 10
# A cell of the clock tree that the M5 straps of either supply pass by more than this, in um, moves under them.
TOP_CLOCK_STRAP_GAP := 1.0
# Cell and largest count of the delay between each tile's clock gate and its clock pin.
TOP_TILE_DELAY_CELL := BUFx2_ASAP7_75t_R
TOP_TILE_DELAY_MAX := 12
# Worst hold from each tile at FF, in ps, up to which its clock is delayed.
TOP_TILE_HOLD_TARGET := 30
# Levels of the tree above the band registers' leaf that a macro's write clock may be taken from, and the
# guard in ps that its hold and setup keep over the margins for the drift up to global routing.
TOP_RAM_WRITE_LEVELS := 6
TOP_RAM_WRITE_GUARD := 15
# Sizes tried for the write clock buffers, and their spacing in um where several share a tap.
TOP_RAM_WRITE_BUFFERS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
TOP_RAM_WRITE_SPREAD := 3.0
# Largest output slew of a write clock buffer at SS on the placement's wires, in ps: sign-off allows 320 at a
# clock pin, and routing added 6 to 12.
TOP_RAM_WRITE_SLEW := 300
TOP_SETUP_MARGIN := 10
TOP_HOLD_MARGIN := 10
# The routed repair keeps a wider setup margin: sign-off's setup read 7.0 ps below this flow's on release 1.0
# (+5.6 against +12.6 ps) and 2.8 ps below on release 1.1's ECO.
TOP_ECO_SETUP_MARGIN := 20
# Setup slack in ps that a hold buffer's output must have before the routed stage sizes the buffer down.
TOP_HOLD_RESIZE_SLACK := 100
TOP_GRT_ADJUSTMENT := 0.10
TOP_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Static drop from global routing on, fed at the bumps of flow/top/bumps.csv. The activity and the tiles'
# power are set so that the solve of release 1.0's final layout gave sign-off's drop on every rail (within
# 10% on VDD and 1% on VSS and VDD_SW, runs/013). A tile counts 5.9 mW against its own run's 4.44 mW because
# this solve spreads a tile's current over about twice as many vias. The workload's power is the peak.
TOP_DROP_ACTIVITY := 0.15
TOP_DROP_TILE_MW := 5.9
TOP_DROP_SCALE := 1.0
TOP_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),FILLER_ASAP7_75t_$(call asap7_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call asap7_tag,$(vt)))

TOP_SETTINGS := TOP_COLUMN_UTILISATION TOP_EDGE_COLUMN TOP_SLICE_PATTERN TOP_TRACEBACK_PATTERN TOP_TILE_TOP_MARGIN TOP_BLOCK_HALO TOP_PIN_ROOM \
  TOP_PIN_STEP TOP_M7_PITCH TOP_MESH_PITCH TOP_PLACE_DENSITY TOP_TILE_LEF TOP_TILE_LIB
TOP_TREE_SETTINGS := TOP_CORNERS TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_LIBS_SS TOP_LIBS_FF TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_RCX_RULES \
  TOP_DROP_ACTIVITY TOP_DROP_TILE_MW TOP_DROP_SCALE

$(TOP_BUILD)/%: export PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_BUILD)/%: export TOP_FLOW := $(ROOT)/flow/top
$(TOP_BUILD)/%: export TOP_OUT := $(ROOT)/$(TOP_BUILD)
$(TOP_BUILD)/%: export TOP_HOOKS := $(ROOT)/$(PNR_HOOK_DIR)
$(TOP_BUILD)/%: export TOP_THREADS := $(THREADS)
$(TOP_BUILD)/%: export TOP_COMMON := $(ROOT)/flow/common
$(TOP_BUILD)/%: export TOP_DONT_USE := $(DONT_USE)
$(TOP_BUILD)/%: export TOP_TAP_CELL := $(TAP_CELL)
$(TOP_BUILD)/%: export TOP_TIE_PORTS := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)/H TIELOx1_ASAP7_75t_$(PRIMARY_TAG)/L
$(TOP_BUILD)/%: export TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)
$(TOP_BUILD)/%: export TOP_LIBS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
$(TOP_BUILD)/%: export TOP_NETLIST := $(ROOT)/$(TOP_BUILD)/synth.v
$(TOP_BUILD)/%: export TOP_SDC := $(ROOT)/$(TOP_SDC)
$(TOP_BUILD)/%: export TOP_UPF := $(ROOT)/$(TOP_UPF)
$(TOP_BUILD)/%: export TOP_COLUMN_UTILISATION := $(TOP_COLUMN_UTILISATION)
$(TOP_BUILD)/%: export TOP_EDGE_COLUMN := $(TOP_EDGE_COLUMN)
$(TOP_BUILD)/%: export TOP_SCAN_PINS := $(if $(TOP_SCAN_PINS),$(ROOT)/$(TOP_SCAN_PINS))
$(TOP_BUILD)/%: export TOP_SLICE_PATTERN := $(TOP_SLICE_PATTERN)
$(TOP_BUILD)/%: export TOP_TRACEBACK_PATTERN := $(TOP_TRACEBACK_PATTERN)
$(TOP_BUILD)/%: export TOP_TILE_TOP_MARGIN := $(TOP_TILE_TOP_MARGIN)
$(TOP_BUILD)/%: export TOP_BLOCK_HALO := $(TOP_BLOCK_HALO)
$(TOP_BUILD)/%: export TOP_PIN_ROOM := $(TOP_PIN_ROOM)
$(TOP_BUILD)/%: export TOP_PIN_STEP := $(TOP_PIN_STEP)
$(TOP_BUILD)/%: export TOP_M7_PITCH := $(TOP_M7_PITCH)
$(TOP_BUILD)/%: export TOP_MESH_PITCH := $(TOP_MESH_PITCH)
$(TOP_BUILD)/%: export TOP_PLACE_DENSITY := $(TOP_PLACE_DENSITY)
$(TOP_BUILD)/%: export TOP_SPARE_GROUPS := $(TOP_SPARE_GROUPS)
$(TOP_BUILD)/%: export TOP_SPARE_KIT := $(SPARE_KIT)
$(TOP_BUILD)/%: export TOP_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_BUILD)/%: export TOP_CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
$(TOP_BUILD)/%: export TOP_CTS_MAX_SKEW := $(TOP_CTS_MAX_SKEW)
$(TOP_BUILD)/%: export TOP_RAM_CLOCK_BUFFERS := $(TOP_RAM_CLOCK_BUFFERS)
$(TOP_BUILD)/%: export TOP_RAM_CLOCK_TOLERANCE := $(TOP_RAM_CLOCK_TOLERANCE)
$(TOP_BUILD)/%: export TOP_AXI_CHAIN_CELL := $(TOP_AXI_CHAIN_CELL)
$(TOP_BUILD)/%: export TOP_AXI_CHAIN_STEP := $(TOP_AXI_CHAIN_STEP)
$(TOP_BUILD)/%: export TOP_CLOCK_STRAP_GAP := $(TOP_CLOCK_STRAP_GAP)
$(TOP_BUILD)/%: export TOP_TILE_DELAY_CELL := $(TOP_TILE_DELAY_CELL)
$(TOP_BUILD)/%: export TOP_TILE_DELAY_MAX := $(TOP_TILE_DELAY_MAX)
$(TOP_BUILD)/%: export TOP_TILE_HOLD_TARGET := $(TOP_TILE_HOLD_TARGET)
$(TOP_BUILD)/%: export TOP_RAM_WRITE_LEVELS := $(TOP_RAM_WRITE_LEVELS)
$(TOP_BUILD)/%: export TOP_RAM_WRITE_GUARD := $(TOP_RAM_WRITE_GUARD)
$(TOP_BUILD)/%: export TOP_RAM_WRITE_BUFFERS := $(TOP_RAM_WRITE_BUFFERS)
$(TOP_BUILD)/%: export TOP_RAM_WRITE_SPREAD := $(TOP_RAM_WRITE_SPREAD)
$(TOP_BUILD)/%: export TOP_RAM_WRITE_SLEW := $(TOP_RAM_WRITE_SLEW)
$(TOP_BUILD)/%: export TOP_SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(TOP_BUILD)/%: export TOP_HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(TOP_BUILD)/%: export TOP_GRT_ADJUSTMENT := $(TOP_GRT_ADJUSTMENT)
$(TOP_BUILD)/%: export TOP_FILL_CELLS := $(TOP_FILL_CELLS)
$(TOP_BUILD)/%: export TOP_DROP_ACTIVITY := $(TOP_DROP_ACTIVITY)
$(TOP_BUILD)/%: export TOP_DROP_TILE_MW := $(TOP_DROP_TILE_MW)
$(TOP_BUILD)/%: export TOP_DROP_SCALE := $(TOP_DROP_SCALE)
$(TOP_BUILD)/%: export TOP_BUMPS := $(ROOT)/flow/top/bumps.csv
$(TOP_BUILD)/%: export TOP_PHYSICAL_CELLS := $(TAP_CELL)
# The shared helpers write their figures under FLOW_BUILD and extract with FLOW_RCX_RULES.
$(TOP_BUILD)/%: export FLOW_BUILD := $(ROOT)/$(TOP_BUILD)
$(TOP_BUILD)/%: export FLOW_RCX_RULES := $(TOP_RCX_RULES)

top_settings_text = $(foreach name,$(1),'$(name)=$($(name))')

# The tile's views belong to the tile's own flow, which the top never runs. They enter the stamps by their
# checksums alone, so that a new view reruns the top from the stage that reads it.
top_view_sums = $(foreach view,$(1),'$(view)=$(firstword $(shell md5sum $(view) 2>/dev/null || echo missing))')

.PHONY: top-synth top-vt-share top-floorplan top-place top-cts top-grt top-route top-final top-views top-early top-picture top-doc-picture \
  top-bumps top-signoff check-floorplan-top top-clean

# MACRO VIEW
$(TOP_RAM_LIB): scripts/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_view.py $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

# SYNTHESIS
# The tile is a black box here: its logic is synthesised, placed and timed at its own level.
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/stamps/synth.sum: $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_RAM_LIB) FORCE
	$(call content_stamp,'libs=$(LIBS_SS)' 'dont_use=$(DONT_USE)')

$(TOP_BUILD)/synth.v: export SYNTH_TOP := $(TOP)
$(TOP_BUILD)/synth.v: export SYNTH_OUT_DIR := $(ROOT)/$(TOP_BUILD)
$(TOP_BUILD)/synth.v: export SYNTH_RTL := $(TOP_RTL)
$(TOP_BUILD)/synth.v: export SYNTH_LIBS := $(LIBS_SS)
$(TOP_BUILD)/synth.v: export SYNTH_MACRO_LIBS := $(TOP_RAM_LIB)
$(TOP_BUILD)/synth.v: export SYNTH_BLACKBOXES := asm_tile
$(TOP_BUILD)/synth.v: export SYNTH_DONT_USE := $(DONT_USE)
$(TOP_BUILD)/synth.v: export SYNTH_SDC := $(TOP_SDC)
$(TOP_BUILD)/synth.v: export SYNTH_SDC_DIR := /opt/signoff
$(TOP_BUILD)/synth.v: export SYNTH_THREADS := $(THREADS)
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sum
	@mkdir -p $(TOP_BUILD)/logs
	@rm -rf $(TOP_BUILD)/stages
	$(call synth_run,$(TOP_BUILD)/logs/synth.log)
	@$(MAKE) --no-print-directory top-vt-share

# The top's own cells and their threshold mix; the tiles and macros are not counted.
top-vt-share:
	@awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / { n++; if ($$1 ~ /_SL$$/) s++; else if ($$1 ~ /_L$$/) l++; else r++ } \
	  END { printf "cells %d LVT %d RVT %d SLVT %d SLVT share %.3f\n", n, l, r, s, s / n }' \
	  $(TOP_BUILD)/synth.v | tee $(TOP_BUILD)/synth_vt.txt
	@awk -v max=$(TOP_SLVT_MAX) '{ if ($$NF > max) { print "SLVT share " $$NF " is over " max; exit 1 } }' \
	  $(TOP_BUILD)/synth_vt.txt

# LAYOUT STAGES
# The tile's views are made first where they are missing, so that a top target works from a clean checkout.
$(TOP_BUILD)/stamps/floorplan.sum: $(TOP_BUILD)/synth.v $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SCAN_PINS) $(TOP_SDC) $(TOP_UPF) $(TOP_RAM_LIB) \
  $(TOP_TILE_LEF) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF) FORCE
	$(call content_stamp,$(call top_settings_text,$(TOP_SETTINGS)) $(call top_view_sums,$(TOP_TILE_LEF) $(TOP_TILE_LIB)))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum
	$(call pnr_run,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/stamps/placed.sum: $(TOP_BUILD)/floorplan.odb $(TOP_PLACE_SCRIPTS) $(TOP_SDC) FORCE
	$(call content_stamp,$(call top_settings_text,TOP_PLACE_DENSITY TOP_SPARE_GROUPS SPARE_KIT) $(call top_view_sums,$(TOP_TILE_LIB)))

$(TOP_BUILD)/placed.odb: private export TOP_DB := $(ROOT)/$(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/stamps/placed.sum
	$(call pnr_run,flow/top/place.tcl,$(TOP_BUILD)/logs/place.log)

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb

# From the clock tree on, each stage starts from the database of the one before it, with both corners.
# $(1) stage, $(2) database it starts from, $(3) its settings, $(4) other inputs
define top_stage
$(TOP_BUILD)/stamps/$(1).sum: flow/top/$(1).tcl $(2) $(TOP_STAGE_SCRIPTS) $(TOP_SDC) $(wildcard $(PNR_HOOK_DIR)/top_$(1)*.tcl) \
  $(4) FORCE
	$$(call content_stamp,$$(call top_settings_text,$(TOP_TREE_SETTINGS) $(3)) $$(call top_view_sums,$(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)))

$(TOP_BUILD)/$(1).odb: private export TOP_DB := $(ROOT)/$(2)
$(TOP_BUILD)/$(1).odb: private export TOP_CORNERS := $(TOP_CORNERS)
$(TOP_BUILD)/$(1).odb: private export TOP_LIBS_SS := $(TOP_LIBS_SS)
$(TOP_BUILD)/$(1).odb: private export TOP_LIBS_FF := $(TOP_LIBS_FF)
$(TOP_BUILD)/$(1).odb: $(TOP_BUILD)/stamps/$(1).sum
	$$(call pnr_run,flow/top/$(1).tcl,$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_stage,cts,$(TOP_BUILD)/placed.odb,TOP_CTS_MAX_SKEW TOP_RAM_CLOCK_BUFFERS TOP_RAM_CLOCK_TOLERANCE TOP_AXI_CHAIN_CELL TOP_AXI_CHAIN_STEP \
  TOP_TILE_DELAY_CELL TOP_TILE_DELAY_MAX TOP_TILE_HOLD_TARGET TOP_CLOCK_STRAP_GAP TOP_RAM_WRITE_LEVELS TOP_RAM_WRITE_GUARD \
  TOP_RAM_WRITE_BUFFERS TOP_RAM_WRITE_SPREAD TOP_RAM_WRITE_SLEW))
$(eval $(call top_stage,grt,$(TOP_BUILD)/cts.odb,TOP_GRT_ADJUSTMENT TOP_TILE_DELAY_CELL TOP_TILE_DELAY_MAX TOP_TILE_HOLD_TARGET))
$(eval $(call top_stage,route,$(TOP_BUILD)/grt.odb,))
$(eval $(call top_stage,eco,$(TOP_BUILD)/route.odb,TOP_ECO_SETUP_MARGIN TOP_HOLD_RESIZE_SLACK))
$(TOP_BUILD)/eco.odb: private export TOP_SETUP_MARGIN := $(TOP_ECO_SETUP_MARGIN)
$(TOP_BUILD)/eco.odb: private export TOP_HOLD_RESIZE_SLACK := $(TOP_HOLD_RESIZE_SLACK)
$(eval $(call top_stage,final,$(TOP_BUILD)/eco.odb,TOP_FILL_CELLS))

top-cts: $(TOP_BUILD)/cts.odb
top-grt: $(TOP_BUILD)/grt.odb
top-route: $(TOP_BUILD)/eco.odb

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/placed.odb
	cp $(TOP_BUILD)/placed.def $(TOP_BUILD)/early.def
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/early.def --out $(TOP_BUILD)/early

# GDS
# The kit's cells and the tile's own GDS are merged into the routed DEF. The macro ships no layout and stays
# an empty cell, a black box at the checks.
TOP_GDS_CELLS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_TILE_GDS) flow/common/gds_merge.py
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)" \
	  GDS_CELLS="$(TOP_GDS_CELLS) $(TOP_TILE_GDS)" GDS_ALLOW_EMPTY=fakeregfile_128x64 \
	  GDS_DEF=$(TOP_BUILD)/final.def GDS_TOP=$(TOP) GDS_OUT=$@ \
	  klayout -zz -r flow/common/gds_merge.py > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(TOP_BUILD)/logs/gds.log

top-final: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

# HAND-OFF VIEWS
# The abstract and each corner's timing model are written in sessions of their own, in the functional mode,
# from constraints without the driving cell, which a model would count into every arc from the clock port.
# Each timing session also writes that corner's SPEF. The netlist and a flat SDC come from the final database.
TOP_VIEWS := $(TOP_BUILD)/views

$(TOP_VIEWS)/$(TOP)_model.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_VIEWS)/%: export FLOW_DESIGN := $(TOP)
$(TOP_VIEWS)/%: export FLOW_INPUT := $(ROOT)/$(TOP_BUILD)/final.odb
$(TOP_VIEWS)/%: export FLOW_SDC := $(ROOT)/$(TOP_VIEWS)/$(TOP)_model.sdc
$(TOP_VIEWS)/%: export FLOW_UPF := $(ROOT)/$(TOP_UPF)
$(TOP_VIEWS)/%: export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
$(TOP_VIEWS)/%: export FLOW_DONT_USE := $(DONT_USE)
$(TOP_VIEWS)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(TOP_VIEWS)/%: export FLOW_CLOCK_LAYERS := M2-M7
$(TOP_VIEWS)/%: export FLOW_VIEW_FILE = $(ROOT)/$@
$(TOP_VIEWS)/%: export SIGNOFF_MODE := func

$(TOP_VIEWS)/$(TOP).lef: private export FLOW_VIEW := lef
$(TOP_VIEWS)/$(TOP).lef: private export FLOW_LIBS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
$(TOP_VIEWS)/$(TOP).lef: $(TOP_BUILD)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	$(call pnr_run,flow/common/views.tcl,$(TOP_BUILD)/logs/views_lef.log)

$(TOP_VIEWS)/$(TOP)_ss.lib: private export FLOW_LIBS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
$(TOP_VIEWS)/$(TOP)_tt.lib: private export FLOW_LIBS := $(LIBS_TT) $(TOP_RAM_LIB) $(TOP_TILE_LIB_TT)
$(TOP_VIEWS)/$(TOP)_ff.lib: private export FLOW_LIBS := $(LIBS_FF) $(TOP_RAM_LIB) $(TOP_TILE_LIB_FF)
$(TOP_VIEWS)/$(TOP)_%.lib: export FLOW_VIEW = $*
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_BUILD)/final.odb $(TOP_VIEWS)/$(TOP)_model.sdc flow/common/views.tcl
	$(call pnr_run,flow/common/views.tcl,$(TOP_BUILD)/logs/views_$*.log)

$(TOP_VIEWS)/$(TOP).sdc: private export TOP_DB := $(ROOT)/$(TOP_BUILD)/final.odb
$(TOP_VIEWS)/$(TOP).sdc: $(TOP_BUILD)/final.odb flow/top/handoff.tcl $(TOP_SDC)
	@mkdir -p $(@D)
	$(call pnr_run,flow/top/handoff.tcl,$(TOP_BUILD)/logs/handoff.log)

top-views: $(TOP_BUILD)/final.gds $(TOP_VIEWS)/$(TOP).lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/$(TOP)_$(corner).lib) \
  $(TOP_VIEWS)/$(TOP).sdc

# PICTURE
top-picture: $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb scripts/layout_picture.tcl
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)" DEF=$(TOP_BUILD)/final.def \
	  PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@echo "picture: $@"

# The README's picture: the layout picture reduced to 512 pixels wide (ImageMagick).
top-doc-picture: $(TOP_BUILD)/final.png
	convert $< -resize 512x doc/images/asm_top.png

# SIGN-OFF
# The whole run reads the tile's own whole run for its check of the levels, so the tile signs off first.
top-signoff: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.odb
	@test -f $(TILE_BUILD)/signoff_run/report.json || { echo "top-signoff: run make tile-signoff first"; exit 1; }
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TOP_BUILD)/signoff_run

# BUMPS
# The map follows the placed grid and cell area; flow/top/bumps.csv is its committed copy.
top-bumps: $(TOP_BUILD)/placed.odb
	$(PYTHON) scripts/bump_map.py --def $(TOP_BUILD)/placed.def --lef $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF) \
	  --out $(TOP_BUILD) --csv flow/top/bumps.csv --jobs $(THREADS)

# FLOORPLAN RULES
check-floorplan-top: $(TOP_BUILD)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json \
	  --def $(TOP_BUILD)/placed.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF) \
	  --reports $(TOP_BUILD)/reports --stage placed \
	  --setting utilisation=$(TOP_COLUMN_UTILISATION) --setting signal_layers=M2-M7 --setting clock_layers=M2-M7

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/stamps $(TOP_BUILD)/reports \
	  $(TOP_BUILD)/logs $(TOP_BUILD)/stages $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png $(TOP_VIEWS)
