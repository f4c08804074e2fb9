TILE := asm_tile
TILE_BUILD := $(BUILD)/tile
TILE_RTL ?= rtl/common/asm_config_pkg.sv rtl/common/asm_clock_gate.sv rtl/common/asm_sync.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/asm_tile.sdc
TILE_UPF := upf/asm_tile.upf
# The top's own hooks are left out, so that an edit there does not rerun the tile.
TILE_COMMON_TCL := $(wildcard flow/common/*.tcl) $(filter-out $(PNR_HOOK_DIR)/top_%,$(wildcard $(PNR_HOOK_DIR)/*.tcl))

# SYNTHESIS
# SLVT cells may be at most this share of all cells, for the chip's leakage budget.
TILE_SLVT_MAX := 0.32

# FLOORPLAN
# Height over width of about 55 by 105 um: a tile row and its channel match two stacked macros at the top.
TILE_UTILISATION := 0.56
TILE_ASPECT := 55.0/105.0
TILE_CORE_SPACE := 1.08
TILE_TAP_DISTANCE := 20
# Pin layers with the track step between pins on each.
TILE_PIN_LAYERS := M4 3 M6 2
TILE_PIN_CORNER_SPACE := 1.0
TILE_PIN_STRAP_CLEARANCE := 0.10
TILE_SIGNAL_LAYERS := M2-M6
TILE_CLOCK_LAYERS := M4-M6

# POWER GRID
# Width, spacing, pitch and offset in um. M6 straps are the tile's supply pins for the top. The rails match
# the cells' own supply rails.
TILE_PDN_RAIL_WIDTH := 0.018
TILE_PDN_M5 := 0.12 0.072 5.4 1.35
TILE_PDN_M6 := 0.288 0.096 5.4 2.7

# PLACEMENT
TILE_PLACE_DENSITY := 0.70
TILE_SCAN_CHAINS := 2
# Flops that may not end a scan chain: first stages of synchronisers.
TILE_SCAN_END_EXCLUDE := *.first[* *.first$$*
# Spare groups of 16 cells: 14 groups are 224 cells, 1% of release 1.2's 22,346.
TILE_SPARE_GROUPS := 14
# Setup slack in ps that repair keeps in hand for the clock tree and routes.
TILE_SETUP_MARGIN := 10

# CLOCK TREE AND ROUTING
# Skew bound of the tree in ps. Hold is repaired at the fast corner with 5 ps kept for flat timing and the
# rest for the difference between the flow's extraction and sign-off's, which read 0.5 ps above the flow in
# release 1.3. The tile's hold goal is +8.9 ps. With 15 ps the tree stage added 1,587 hold buffers and the
# routed repair 274 cells more (23 um2), which put the tile over its area and power goals (runs/015).
TILE_CORNERS := ss ff
TILE_CTS_MAX_SKEW := 20
TILE_HOLD_MARGIN := 12
TILE_GRT_ADJUSTMENT := 0.25
TILE_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
# Fillers of every threshold, since a gap is filled to match the implant of the cells beside it.
TILE_FILL_CELLS := $(foreach vt,$(ASAP7_VTS),FILLER_ASAP7_75t_$(call asap7_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call asap7_tag,$(vt)))

# The stage of the layout that the checks read: CI stops after global placement.
TILE_CHECK_STAGE ?= 5_place
# Unknown values of the RTL may take any value in the proof only once each has been reviewed.
TILE_EQ_GOLDEN_X ?= free

# Settings that each stage reads; a change to one reruns the flow from that stage on.
TILE_COMMON_SETTINGS := FLOW_DESIGN FLOW_SDC FLOW_UPF FLOW_LIBS FLOW_DONT_USE FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS \
  FLOW_POWER_NET FLOW_GROUND_NET
TILE_FLOORPLAN_SETTINGS := FLOW_TECH_LEF FLOW_CELL_LEFS FLOW_SITE FLOW_UTILISATION FLOW_ASPECT FLOW_CORE_SPACE \
  FLOW_TAP_CELL FLOW_TAP_DISTANCE FLOW_PIN_LAYERS FLOW_PIN_CORNER_SPACE FLOW_PIN_STRAP_CLEARANCE FLOW_PDN_M6
TILE_PDN_SETTINGS := FLOW_PDN_RAIL_WIDTH FLOW_PDN_M5 FLOW_PDN_M6
TILE_GPL_SETTINGS := FLOW_PLACE_DENSITY FLOW_SCAN_CHAINS FLOW_SCAN_END_EXCLUDE FLOW_PHYSICAL_CELLS FLOW_SPARE_GROUPS FLOW_SPARE_KIT
TILE_PLACE_SETTINGS := FLOW_SETUP_MARGIN FLOW_PHYSICAL_CELLS
TILE_TREE_SETTINGS := FLOW_CORNERS FLOW_LIBS_SS FLOW_LIBS_FF FLOW_SETUP_MARGIN FLOW_HOLD_MARGIN
TILE_CTS_SETTINGS := $(TILE_TREE_SETTINGS) FLOW_CTS_MAX_SKEW
TILE_GRT_SETTINGS := $(TILE_TREE_SETTINGS) FLOW_GRT_ADJUSTMENT
TILE_ROUTE_SETTINGS := $(TILE_TREE_SETTINGS) FLOW_RCX_RULES
TILE_FINAL_SETTINGS := $(TILE_TREE_SETTINGS) FLOW_RCX_RULES FLOW_FILL_CELLS FLOW_PHYSICAL_CELLS

$(TILE_BUILD)/%: export FLOW_DESIGN := $(TILE)
$(TILE_BUILD)/%: export FLOW_BUILD := $(ROOT)/$(TILE_BUILD)
$(TILE_BUILD)/%: export FLOW_SDC := $(ROOT)/$(TILE_SDC)
$(TILE_BUILD)/%: export FLOW_UPF := $(ROOT)/$(TILE_UPF)
$(TILE_BUILD)/%: export FLOW_PLATFORM_DIR := $(PLATFORM_DIR)
$(TILE_BUILD)/%: export FLOW_LIBS := $(LIBS_SS)
$(TILE_BUILD)/%: export FLOW_TECH_LEF := $(TECH_LEF)
$(TILE_BUILD)/%: export FLOW_CELL_LEFS := $(CELL_LEFS)
$(TILE_BUILD)/%: export FLOW_SITE := $(SITE)
$(TILE_BUILD)/%: export FLOW_TAP_CELL := $(TAP_CELL)
$(TILE_BUILD)/%: export FLOW_PHYSICAL_CELLS := $(TAP_CELL)
$(TILE_BUILD)/%: export FLOW_DONT_USE := $(DONT_USE)
$(TILE_BUILD)/%: export FLOW_POWER_NET := VDD_SW
$(TILE_BUILD)/%: export FLOW_GROUND_NET := VSS
$(TILE_BUILD)/%: export FLOW_UTILISATION := $(TILE_UTILISATION)
$(TILE_BUILD)/%: export FLOW_ASPECT := $(TILE_ASPECT)
$(TILE_BUILD)/%: export FLOW_CORE_SPACE := $(TILE_CORE_SPACE)
$(TILE_BUILD)/%: export FLOW_TAP_DISTANCE := $(TILE_TAP_DISTANCE)
$(TILE_BUILD)/%: export FLOW_PIN_LAYERS := $(TILE_PIN_LAYERS)
$(TILE_BUILD)/%: export FLOW_PIN_CORNER_SPACE := $(TILE_PIN_CORNER_SPACE)
$(TILE_BUILD)/%: export FLOW_PIN_STRAP_CLEARANCE := $(TILE_PIN_STRAP_CLEARANCE)
$(TILE_BUILD)/%: export FLOW_SIGNAL_LAYERS := $(TILE_SIGNAL_LAYERS)
$(TILE_BUILD)/%: export FLOW_CLOCK_LAYERS := $(TILE_CLOCK_LAYERS)
$(TILE_BUILD)/%: export FLOW_PDN_RAIL_WIDTH := $(TILE_PDN_RAIL_WIDTH)
$(TILE_BUILD)/%: export FLOW_PDN_M5 := $(TILE_PDN_M5)
$(TILE_BUILD)/%: export FLOW_PDN_M6 := $(TILE_PDN_M6)
$(TILE_BUILD)/%: export FLOW_PLACE_DENSITY := $(TILE_PLACE_DENSITY)
$(TILE_BUILD)/%: export FLOW_SCAN_CHAINS := $(TILE_SCAN_CHAINS)
$(TILE_BUILD)/%: export FLOW_SCAN_END_EXCLUDE := $(TILE_SCAN_END_EXCLUDE)
$(TILE_BUILD)/%: export FLOW_SPARE_GROUPS := $(TILE_SPARE_GROUPS)
$(TILE_BUILD)/%: export FLOW_SPARE_KIT := $(SPARE_KIT)
$(TILE_BUILD)/%: export FLOW_SETUP_MARGIN := $(TILE_SETUP_MARGIN)
$(TILE_BUILD)/%: export FLOW_CORNERS := $(TILE_CORNERS)
$(TILE_BUILD)/%: export FLOW_LIBS_SS := $(LIBS_SS)
$(TILE_BUILD)/%: export FLOW_LIBS_FF := $(LIBS_FF)
$(TILE_BUILD)/%: export FLOW_HOLD_MARGIN := $(TILE_HOLD_MARGIN)
$(TILE_BUILD)/%: export FLOW_CTS_MAX_SKEW := $(TILE_CTS_MAX_SKEW)
$(TILE_BUILD)/%: export FLOW_GRT_ADJUSTMENT := $(TILE_GRT_ADJUSTMENT)
$(TILE_BUILD)/%: export FLOW_RCX_RULES := $(TILE_RCX_RULES)
$(TILE_BUILD)/%: export FLOW_FILL_CELLS := $(TILE_FILL_CELLS)

tile_settings_text = $(foreach name,$(TILE_COMMON_SETTINGS) $(1),'$(name)=$($(name))')

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-gpl tile-place tile-cts tile-grt tile-route tile-eco \
  tile-final tile-views tile-picture tile-signoff tile-equiv tile-early check-floorplan-tile tile-clean

# SYNTHESIS
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/stamps/synth.sum: $(TILE_RTL) $(TILE_SDC) $(SYNTH_SCRIPT) FORCE
	$(call content_stamp,'libs=$(LIBS_SS)' 'dont_use=$(DONT_USE)' 'resets=rst_n')

$(TILE_BUILD)/synth.v: export SYNTH_TOP := $(TILE)
$(TILE_BUILD)/synth.v: export SYNTH_OUT_DIR := $(ROOT)/$(TILE_BUILD)
$(TILE_BUILD)/synth.v: export SYNTH_RTL := $(TILE_RTL)
$(TILE_BUILD)/synth.v: export SYNTH_RESETS := rst_n
$(TILE_BUILD)/synth.v: export SYNTH_LIBS := $(LIBS_SS)
$(TILE_BUILD)/synth.v: export SYNTH_DONT_USE := $(DONT_USE)
$(TILE_BUILD)/synth.v: export SYNTH_SDC := $(TILE_SDC)
$(TILE_BUILD)/synth.v: export SYNTH_SDC_DIR := /opt/signoff
$(TILE_BUILD)/synth.v: export SYNTH_THREADS := $(THREADS)
$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth.sum
	@mkdir -p $(TILE_BUILD)/logs
	@rm -rf $(TILE_BUILD)/stages
	$(call synth_run,$(TILE_BUILD)/logs/synth.log)
	$(call vt_share,$(TILE_BUILD)/synth.v,$(TILE_BUILD)/synth_vt.txt,$(TILE_SLVT_MAX))

# LAYOUT STAGES
# $(1) stage, $(2) script, $(3) database or netlist it starts from, $(4) its settings, $(5) other inputs
define tile_stage
$(TILE_BUILD)/stamps/$(1).sum: $(2) $(3) $(TILE_COMMON_TCL) $(TILE_SDC) $(TILE_UPF) $(5) FORCE
	$$(call content_stamp,$$(call tile_settings_text,$(4)))

$(TILE_BUILD)/$(1).odb: export FLOW_INPUT := $(ROOT)/$(3)
$(TILE_BUILD)/$(1).odb: $(TILE_BUILD)/stamps/$(1).sum
	$$(call pnr_run,$(2),$(TILE_BUILD)/logs/$(1).log)
endef

$(eval $(call tile_stage,1_floorplan,flow/tile/floorplan.tcl,$(TILE_BUILD)/synth.v,$(TILE_FLOORPLAN_SETTINGS),\
  flow/tile/pins.tcl))
$(eval $(call tile_stage,2_pdn,flow/tile/pdn.tcl,$(TILE_BUILD)/1_floorplan.odb,$(TILE_PDN_SETTINGS)))
$(eval $(call tile_stage,3_scan,flow/tile/scan.tcl,$(TILE_BUILD)/2_pdn.odb))
$(eval $(call tile_stage,4_gpl,flow/tile/gpl.tcl,$(TILE_BUILD)/3_scan.odb,$(TILE_GPL_SETTINGS)))
$(eval $(call tile_stage,5_place,flow/tile/place.tcl,$(TILE_BUILD)/4_gpl.odb,$(TILE_PLACE_SETTINGS)))

$(eval $(call tile_stage,6_cts,flow/tile/cts.tcl,$(TILE_BUILD)/5_place.odb,$(TILE_CTS_SETTINGS)))
$(eval $(call tile_stage,7_grt,flow/tile/grt.tcl,$(TILE_BUILD)/6_cts.odb,$(TILE_GRT_SETTINGS)))
$(eval $(call tile_stage,8_route,flow/tile/route.tcl,$(TILE_BUILD)/7_grt.odb,$(TILE_ROUTE_SETTINGS)))
$(eval $(call tile_stage,9_eco,flow/tile/eco.tcl,$(TILE_BUILD)/8_route.odb,$(TILE_ROUTE_SETTINGS)))
$(eval $(call tile_stage,final,flow/tile/final.tcl,$(TILE_BUILD)/9_eco.odb,$(TILE_FINAL_SETTINGS)))

tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-pdn: $(TILE_BUILD)/2_pdn.odb
tile-scan: $(TILE_BUILD)/3_scan.odb
tile-gpl: $(TILE_BUILD)/4_gpl.odb
tile-place: $(TILE_BUILD)/reports/5_place_vt.txt

$(TILE_BUILD)/reports/5_place_vt.txt: $(TILE_BUILD)/5_place.odb
	$(call vt_share,$(TILE_BUILD)/5_place.v,$@,$(TILE_SLVT_MAX))

tile-cts: $(TILE_BUILD)/6_cts.odb
tile-grt: $(TILE_BUILD)/7_grt.odb
tile-route: $(TILE_BUILD)/9_eco.odb
tile-eco: $(TILE_BUILD)/9_eco.odb
tile-final: $(TILE_BUILD)/reports/final_vt.txt $(TILE_BUILD)/final.gds

$(TILE_BUILD)/reports/final_vt.txt: $(TILE_BUILD)/final.odb
	$(call vt_share,$(TILE_BUILD)/final.v,$@,$(TILE_SLVT_MAX))

# GDS
# The kit's cell layouts are merged into the routed DEF by the platform's layer map.
TILE_GDS_CELLS := $(foreach vt,$(ASAP7_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb flow/common/gds_merge.py
	GDS_TECH=$(PLATFORM_DIR)/KLayout/asap7.lyt GDS_LEFS="$(TECH_LEF) $(CELL_LEFS)" GDS_CELLS="$(TILE_GDS_CELLS)" \
	  GDS_DEF=$(TILE_BUILD)/final.def GDS_TOP=$(TILE) GDS_OUT=$@ \
	  klayout -zz -r flow/common/gds_merge.py > $(TILE_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TILE_BUILD)/logs/gds.log; exit 1; }
	@tail -n 1 $(TILE_BUILD)/logs/gds.log

# VIEWS
# The abstract and each corner's timing model are written in sessions of their own, from the routed database
# and from constraints without the driving cell.
TILE_VIEW_STAGE ?= final
TILE_VIEWS := $(TILE_BUILD)/views

$(TILE_VIEWS)/$(TILE).sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TILE_VIEWS)/%: export FLOW_INPUT := $(ROOT)/$(TILE_BUILD)/$(TILE_VIEW_STAGE).odb
$(TILE_VIEWS)/%: export FLOW_SDC := $(ROOT)/$(TILE_VIEWS)/$(TILE).sdc
$(TILE_VIEWS)/%: export FLOW_VIEW_FILE = $(ROOT)/$@

$(TILE_VIEWS)/$(TILE).lef: private export FLOW_VIEW := lef
$(TILE_VIEWS)/$(TILE).lef: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb flow/common/views.tcl
	@mkdir -p $(@D)
	$(call pnr_run,flow/common/views.tcl,$(TILE_BUILD)/logs/views_lef.log)

$(TILE_VIEWS)/$(TILE)_ss.lib: private export FLOW_LIBS := $(LIBS_SS)
$(TILE_VIEWS)/$(TILE)_tt.lib: private export FLOW_LIBS := $(LIBS_TT)
$(TILE_VIEWS)/$(TILE)_ff.lib: private export FLOW_LIBS := $(LIBS_FF)
$(TILE_VIEWS)/$(TILE)_%.lib: export FLOW_VIEW = $*
$(TILE_VIEWS)/$(TILE)_%.lib: $(TILE_BUILD)/$(TILE_VIEW_STAGE).odb $(TILE_VIEWS)/$(TILE).sdc flow/common/views.tcl
	$(call pnr_run,flow/common/views.tcl,$(TILE_BUILD)/logs/views_$*.log)

tile-views: $(foreach view,.lef _ss.lib _tt.lib _ff.lib,$(TILE_VIEWS)/$(TILE)$(view))

# PICTURE
tile-picture: $(TILE_BUILD)/final.png

$(TILE_BUILD)/final.png: $(TILE_BUILD)/final.odb scripts/layout_picture.tcl
	LEFS="$(TECH_LEF) $(CELL_LEFS)" DEF=$(TILE_BUILD)/final.def PNG=$@ RESOLUTION=0.1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(TILE_BUILD)/logs/picture.log 2>&1

# SIGN-OFF
# A whole run, kept apart from the early runs, for the top's check of its hardened blocks.
tile-signoff: $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.odb
	signoff run signoff/$(TILE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(TILE_BUILD)/signoff_run

# EQUIVALENCE
# The prover refuses paths through links, so it runs in the real folder behind build/.
tile-equiv: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb $(TILE_BUILD)/synth.v
	$(call equiv_run,$(realpath $(TILE_BUILD))/equiv_$(TILE_CHECK_STAGE),$(TILE),\
	  $(TILE_BUILD)/$(TILE_CHECK_STAGE).v,$(TILE_BUILD)/stages,$(LIBS_SS),$(TILE_RTL),scan_out,scan_en=0,clk,\
	  $(TILE_EQ_GOLDEN_X))

# EARLY SIGN-OFF
tile-early: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	cp $(TILE_BUILD)/$(TILE_CHECK_STAGE).def $(TILE_BUILD)/early.def
	signoff run signoff/$(TILE).toml -j $(THREADS) --early $(TILE_BUILD)/early.def --out $(TILE_BUILD)/early

# FLOORPLAN AND SCAN RULES
check-floorplan-tile: $(TILE_BUILD)/$(TILE_CHECK_STAGE).odb
	$(PYTHON) scripts/check_floorplan.py --rules flow/tile/floorplan_rules.json \
	  --def $(TILE_BUILD)/$(TILE_CHECK_STAGE).def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --reports $(TILE_BUILD)/reports \
	  --setting utilisation=$(TILE_UTILISATION) --setting signal_layers=$(TILE_SIGNAL_LAYERS) \
	  --setting clock_layers=$(TILE_CLOCK_LAYERS) --setting pin_layers="$(TILE_PIN_LAYERS)" \
	  --setting scan_chains=$(TILE_SCAN_CHAINS)

tile-clean:
	rm -rf $(TILE_BUILD)/*.odb $(TILE_BUILD)/*.def $(TILE_BUILD)/*.v $(TILE_BUILD)/stamps $(TILE_BUILD)/reports \
	  $(TILE_BUILD)/logs $(TILE_BUILD)/stages $(TILE_BUILD)/equiv_* $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.png \
	  $(TILE_VIEWS)
