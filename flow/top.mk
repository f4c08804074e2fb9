TOP := asm_top
TOP_BUILD := $(BUILD)/top
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/tile/asm_tile.sv
TOP_SDC := constraints/asm_top.sdc
TOP_UPF := upf/asm_top.upf
TOP_SCRIPTS := $(wildcard flow/top/*.tcl) flow/common/scan.tcl flow/common/timing.tcl $(wildcard $(PNR_HOOK_DIR)/top_*.tcl)

# VIEWS
# The tile is a hardened block read through its abstract and Liberty views. Either can be pointed at a
# stand-in on the command line while the tile is not yet placed.
TOP_TILE_LEF ?= $(BUILD)/tile/views/asm_tile.lef
TOP_TILE_LIB ?= $(BUILD)/tile/views/asm_tile_ss.lib
TOP_RAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
# A copy of the kit's typical view without its energy tables: each macro counts at the specified 1.5 mW.
TOP_RAM_LIB := $(BUILD)/kit/fakeregfile_128x64.lib

# SYNTHESIS
TOP_SLVT_MAX := 0.32

# FLOORPLAN
# Logic columns are sized from the slices' own cell area at this utilisation.
TOP_COLUMN_UTILISATION := 0.40
TOP_SLICE_PATTERN := ^u_slice[0-7][./]
TOP_TRACEBACK_PATTERN := u_traceback
TOP_TILE_TOP_MARGIN := 0
TOP_BLOCK_HALO := 0.5
# Band in front of the macro pins kept free for hold buffers, in um.
TOP_PIN_ROOM := 2.0
TOP_PIN_STEP := 0.384

# POWER GRID
TOP_M7_PITCH := 10.8
TOP_MESH_PITCH := 12.0

# PLACEMENT
TOP_PLACE_DENSITY := 0.60

TOP_SETTINGS := TOP_COLUMN_UTILISATION TOP_SLICE_PATTERN TOP_TRACEBACK_PATTERN TOP_TILE_TOP_MARGIN TOP_BLOCK_HALO TOP_PIN_ROOM \
  TOP_PIN_STEP TOP_M7_PITCH TOP_MESH_PITCH TOP_PLACE_DENSITY TOP_TILE_LEF TOP_TILE_LIB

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
$(TOP_BUILD)/%: export TOP_SLICE_PATTERN := $(TOP_SLICE_PATTERN)
$(TOP_BUILD)/%: export TOP_TRACEBACK_PATTERN := $(TOP_TRACEBACK_PATTERN)
$(TOP_BUILD)/%: export TOP_TILE_TOP_MARGIN := $(TOP_TILE_TOP_MARGIN)
$(TOP_BUILD)/%: export TOP_BLOCK_HALO := $(TOP_BLOCK_HALO)
$(TOP_BUILD)/%: export TOP_PIN_ROOM := $(TOP_PIN_ROOM)
$(TOP_BUILD)/%: export TOP_PIN_STEP := $(TOP_PIN_STEP)
$(TOP_BUILD)/%: export TOP_M7_PITCH := $(TOP_M7_PITCH)
$(TOP_BUILD)/%: export TOP_MESH_PITCH := $(TOP_MESH_PITCH)
$(TOP_BUILD)/%: export TOP_PLACE_DENSITY := $(TOP_PLACE_DENSITY)

top_settings_text = $(foreach name,$(TOP_SETTINGS),'$(name)=$($(name))')

.PHONY: top-synth top-vt-share top-floorplan top-place top-early top-picture top-bumps check-floorplan-top top-clean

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
$(TOP_BUILD)/stamps/floorplan.sum: $(TOP_BUILD)/synth.v $(TOP_SCRIPTS) $(TOP_SDC) $(TOP_UPF) $(TOP_TILE_LEF) \
  $(TOP_TILE_LIB) $(TOP_RAM_LIB) FORCE
	$(call content_stamp,$(top_settings_text))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum
	$(call pnr_run,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/placed.odb: private export TOP_DB := $(ROOT)/$(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb
	$(call pnr_run,flow/top/place.tcl,$(TOP_BUILD)/logs/place.log)

top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb

# EARLY SIGN-OFF
top-early: $(TOP_BUILD)/placed.odb
	cp $(TOP_BUILD)/placed.def $(TOP_BUILD)/early.def
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/early.def --out $(TOP_BUILD)/early

# PICTURE
top-picture: $(TOP_BUILD)/placed.odb
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)" DEF=$(TOP_BUILD)/placed.def \
	  PNG=$(TOP_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	@echo "picture: $(TOP_BUILD)/placed.png"

# BUMPS
# The map follows the placed grid and cell area; flow/top/bumps.csv is its committed copy.
top-bumps: $(TOP_BUILD)/placed.odb
	$(PYTHON) scripts/bump_map.py --def $(TOP_BUILD)/placed.def --lef $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF) \
	  --out $(TOP_BUILD) --csv flow/top/bumps.csv

# FLOORPLAN RULES
check-floorplan-top: $(TOP_BUILD)/placed.odb
	$(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json \
	  --def $(TOP_BUILD)/placed.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF) \
	  --reports $(TOP_BUILD)/reports --stage placed \
	  --setting utilisation=$(TOP_COLUMN_UTILISATION) --setting signal_layers=M2-M7 --setting clock_layers=M2-M7

top-clean:
	rm -rf $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.v $(TOP_BUILD)/stamps $(TOP_BUILD)/reports \
	  $(TOP_BUILD)/logs $(TOP_BUILD)/stages
