# ECO: RAIL LOSS CREDITS
# Release 1.0's RTL, bench and layout scripts stay as they are. The ECO's RTL and bench changes are patches,
# applied here to a copy, and its layout stage starts from the released top's final database.
ECO := rail_loss
ECO_DIR := eco/$(ECO)
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(ECO_DIR)/rtl.patch $(ECO_DIR)/bench.patch
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

.PHONY: eco-src eco-synth eco-layout eco-final eco-views eco-picture eco-signoff eco-clean

# PATCHED COPY
# design.json of the copy names the copy's files, so that sign-off reads the patched RTL and bench.
eco-src: $(ECO_SRC)/design.json

$(ECO_BUILD)/stamps/src.sum: $(ECO_PATCHES) $(RELEASE_RTL_FILES) $(wildcard tb/*.sv tb/*/*.sv) design.json FORCE
	$(call content_stamp,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src.sum scripts/eco_copy.py
	rm -rf $(ECO_SRC)
	$(PYTHON) scripts/eco_copy.py --out $(ECO_SRC) --design design.json $(foreach patch,$(ECO_PATCHES),--patch $(patch)) rtl tb

# SYNTHESIS
# The patched RTL synthesised as the top was: the reference of the equivalence checks and sign-off's files.synth.
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/stamps/synth.sum: $(ECO_SRC)/design.json $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_RAM_LIB) FORCE
	$(call content_stamp,'libs=$(LIBS_SS)' 'dont_use=$(DONT_USE)' $(foreach file,$(ECO_TOP_RTL),'$(file)=$(firstword $(shell md5sum $(file) 2>/dev/null || echo missing))'))

$(ECO_BUILD)/synth.v: export SYNTH_TOP := $(TOP)
$(ECO_BUILD)/synth.v: export SYNTH_OUT_DIR := $(ROOT)/$(ECO_BUILD)
$(ECO_BUILD)/synth.v: export SYNTH_RTL := $(ECO_TOP_RTL)
$(ECO_BUILD)/synth.v: export SYNTH_LIBS := $(LIBS_SS)
$(ECO_BUILD)/synth.v: export SYNTH_MACRO_LIBS := $(TOP_RAM_LIB)
$(ECO_BUILD)/synth.v: export SYNTH_BLACKBOXES := asm_tile
$(ECO_BUILD)/synth.v: export SYNTH_DONT_USE := $(DONT_USE)
$(ECO_BUILD)/synth.v: export SYNTH_SDC := $(TOP_SDC)
$(ECO_BUILD)/synth.v: export SYNTH_SDC_DIR := /opt/signoff
$(ECO_BUILD)/synth.v: export SYNTH_THREADS := $(THREADS)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.sum
	@mkdir -p $(ECO_BUILD)/logs
	@rm -rf $(ECO_BUILD)/stages
	$(call synth_run,$(ECO_BUILD)/logs/synth.log)

# LAYOUT
# One stage on the released final database: the edits, placement of the new cells alone, incremental routing,
# the routed repair of setup and hold, and fill.
ECO_LAYOUT_SCRIPTS := $(ECO_DIR)/layout.tcl $(ECO_DIR)/edits.tcl $(TOP_STAGE_SCRIPTS) \
  $(wildcard $(PNR_HOOK_DIR)/top_eco.tcl $(PNR_HOOK_DIR)/top_final_checks.tcl)

eco-layout: $(ECO_BUILD)/final.odb

$(ECO_BUILD)/stamps/layout.sum: $(TOP_BUILD)/final.odb $(ECO_LAYOUT_SCRIPTS) $(TOP_SDC) FORCE
	$(call content_stamp,$(call top_settings_text,$(TOP_TREE_SETTINGS) TOP_FILL_CELLS) $(call top_view_sums,$(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)))

$(ECO_BUILD)/final.odb: export PLATFORM_DIR := $(PLATFORM_DIR)
$(ECO_BUILD)/final.odb: export ECO_DIR := $(ROOT)/$(ECO_DIR)
$(ECO_BUILD)/final.odb: export TOP_DB := $(ROOT)/$(TOP_BUILD)/final.odb
$(ECO_BUILD)/final.odb: export TOP_FLOW := $(ROOT)/flow/top
$(ECO_BUILD)/final.odb: export TOP_OUT := $(ROOT)/$(ECO_BUILD)
$(ECO_BUILD)/final.odb: export TOP_HOOKS := $(ROOT)/$(PNR_HOOK_DIR)
$(ECO_BUILD)/final.odb: export TOP_THREADS := $(THREADS)
$(ECO_BUILD)/final.odb: export TOP_COMMON := $(ROOT)/flow/common
$(ECO_BUILD)/final.odb: export TOP_DONT_USE := $(DONT_USE)
$(ECO_BUILD)/final.odb: export TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)
$(ECO_BUILD)/final.odb: export TOP_SDC := $(ROOT)/$(TOP_SDC)
$(ECO_BUILD)/final.odb: export TOP_CORNERS := $(TOP_CORNERS)
$(ECO_BUILD)/final.odb: export TOP_LIBS_SS := $(TOP_LIBS_SS)
$(ECO_BUILD)/final.odb: export TOP_LIBS_FF := $(TOP_LIBS_FF)
$(ECO_BUILD)/final.odb: export TOP_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(ECO_BUILD)/final.odb: export TOP_CLOCK_LAYERS := $(TOP_CLOCK_LAYERS)
$(ECO_BUILD)/final.odb: export TOP_SETUP_MARGIN := $(TOP_SETUP_MARGIN)
$(ECO_BUILD)/final.odb: export TOP_HOLD_MARGIN := $(TOP_HOLD_MARGIN)
$(ECO_BUILD)/final.odb: export TOP_FILL_CELLS := $(TOP_FILL_CELLS)
$(ECO_BUILD)/final.odb: export TOP_PHYSICAL_CELLS := $(TAP_CELL)
$(ECO_BUILD)/final.odb: export FLOW_BUILD := $(ROOT)/$(ECO_BUILD)
$(ECO_BUILD)/final.odb: export FLOW_RCX_RULES := $(TOP_RCX_RULES)
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/stamps/layout.sum
	$(call pnr_run,$(ECO_DIR)/layout.tcl,$(ECO_BUILD)/logs/layout.log)

# GDS, VIEWS AND PICTURE
# As the released top's, from the ECO's final database.
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb $(TOP_TILE_GDS) flow/common/gds_merge.py
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)" \
	  GDS_CELLS="$(TOP_GDS_CELLS) $(TOP_TILE_GDS)" GDS_ALLOW_EMPTY=fakeregfile_128x64 \
	  GDS_DEF=$(ECO_BUILD)/final.def GDS_TOP=$(TOP) GDS_OUT=$@ \
	  klayout -zz -r flow/common/gds_merge.py > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(ECO_BUILD)/logs/gds.log

$(ECO_VIEWS)/%: export FLOW_DESIGN := $(TOP)
$(ECO_VIEWS)/%: export FLOW_INPUT := $(ROOT)/$(ECO_BUILD)/final.odb
$(ECO_VIEWS)/%: export FLOW_SDC := $(ROOT)/$(TOP_VIEWS)/$(TOP)_model.sdc
$(ECO_VIEWS)/%: export FLOW_UPF := $(ROOT)/$(TOP_UPF)
$(ECO_VIEWS)/%: export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
$(ECO_VIEWS)/%: export FLOW_DONT_USE := $(DONT_USE)
$(ECO_VIEWS)/%: export FLOW_SIGNAL_LAYERS := M2-M7
$(ECO_VIEWS)/%: export FLOW_CLOCK_LAYERS := M2-M7
$(ECO_VIEWS)/%: export FLOW_VIEW_FILE = $(ROOT)/$@
$(ECO_VIEWS)/%: export SIGNOFF_MODE := func
$(ECO_VIEWS)/%: export FLOW_BUILD := $(ROOT)/$(ECO_BUILD)
$(ECO_VIEWS)/%: export FLOW_RCX_RULES := $(TOP_RCX_RULES)

$(ECO_VIEWS)/$(TOP).lef: private export FLOW_VIEW := lef
$(ECO_VIEWS)/$(TOP).lef: private export FLOW_LIBS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
$(ECO_VIEWS)/$(TOP).lef: $(ECO_BUILD)/final.odb flow/common/views.tcl
	@mkdir -p $(@D)
	$(call pnr_run,flow/common/views.tcl,$(ECO_BUILD)/logs/views_lef.log)

$(ECO_VIEWS)/$(TOP)_ss.lib: private export FLOW_LIBS := $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
$(ECO_VIEWS)/$(TOP)_tt.lib: private export FLOW_LIBS := $(LIBS_TT) $(TOP_RAM_LIB) $(TOP_TILE_LIB_TT)
$(ECO_VIEWS)/$(TOP)_ff.lib: private export FLOW_LIBS := $(LIBS_FF) $(TOP_RAM_LIB) $(TOP_TILE_LIB_FF)
$(ECO_VIEWS)/$(TOP)_%.lib: export FLOW_VIEW = $*
$(ECO_VIEWS)/$(TOP)_%.lib: $(ECO_BUILD)/final.odb $(TOP_VIEWS)/$(TOP)_model.sdc flow/common/views.tcl
	@mkdir -p $(@D)
	$(call pnr_run,flow/common/views.tcl,$(ECO_BUILD)/logs/views_$*.log)

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.odb scripts/layout_picture.tcl
	LEFS="$(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)" DEF=$(ECO_BUILD)/final.def \
	  PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	@echo "picture: $@"

eco-final: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/final.gds $(ECO_VIEWS)/$(TOP).lef $(foreach corner,ss tt ff,$(ECO_VIEWS)/$(TOP)_$(corner).lib)
eco-picture: $(ECO_BUILD)/final.png

# SIGN-OFF
# The ECO's own configuration: the top's locked limits, the released database as the frozen start, and the
# change's size as goals. It reads the tile's whole run, as the top's does.
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.odb eco-synth eco-src
	@test -f $(TILE_BUILD)/signoff_run/report.json || { echo "eco-signoff: run make tile-signoff first"; exit 1; }
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff_run

eco-clean:
	rm -rf $(ECO_BUILD)
