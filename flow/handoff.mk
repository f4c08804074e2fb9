# HAND-OFF VIEWS
# One folder a level, with the views that chip integration reads. They come from the final layout and the
# views that the layout targets write, which these rules never rebuild: a missing one stops them with the
# target to run. A stamp of their checksums stands in for them as a prerequisite.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(HANDOFF)/$(TOP)
HANDOFF_TILE := $(HANDOFF)/$(TILE)
HANDOFF_TOP_MODES := func array_off shift
HANDOFF_TILE_MODES := func shift
# Reference registers of the port budgets are chosen at both sign-off corners.
HANDOFF_CORNERS := ss ff

HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_TOP_ROLE ?= the top of the approximate-match array
HANDOFF_TOP_TARGETS := top-final top-views

HANDOFF_TOP_INPUTS := $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.gds \
  $(HANDOFF_TOP_BUILD)/final.v $(HANDOFF_TOP_BUILD)/reports/final.spef $(HANDOFF_TOP_VIEWS)/$(TOP).lef \
  $(foreach corner,ss tt ff,$(HANDOFF_TOP_VIEWS)/$(TOP)_$(corner).lib) $(TOP_RAM_LIB) $(TOP_TILE_LIB) $(TOP_TILE_LIB_FF)
HANDOFF_TILE_INPUTS := $(TILE_BUILD)/final.odb $(TILE_BUILD)/final.gds $(TILE_BUILD)/final.v \
  $(TILE_BUILD)/reports/final.spef \
  $(TILE_VIEWS)/$(TILE).lef $(foreach corner,ss tt ff,$(TILE_VIEWS)/$(TILE)_$(corner).lib)

# $(1) files, $(2) targets that make them
define handoff_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "handoff: $$file is missing, run make $(2) first"; exit 1; }; done
	@md5sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

$(HANDOFF)/stamps/$(TOP).sum: FORCE
	$(call handoff_stamp,$(HANDOFF_TOP_INPUTS),$(HANDOFF_TOP_TARGETS))

$(HANDOFF)/stamps/$(TILE).sum: FORCE
	$(call handoff_stamp,$(HANDOFF_TILE_INPUTS),tile-final tile-views)

# Views that each level has in the same form. $(1) design, $(2) its build folder, $(3) its views folder,
# $(4) modes, $(5) SS libraries, $(6) FF libraries, $(7) constraints, $(8) power intent
define handoff_level
$(HANDOFF)/$(1)/%: export FLOW_DESIGN := $(1)
$(HANDOFF)/$(1)/%: export FLOW_BUILD := $(abspath $(HANDOFF)/work/$(1))
$(HANDOFF)/$(1)/%: export FLOW_INPUT := $(abspath $(2)/final.odb)
$(HANDOFF)/$(1)/%: export FLOW_SPEF := $(abspath $(2)/reports/final.spef)
$(HANDOFF)/$(1)/%: export FLOW_SDC := $(abspath $(7))
$(HANDOFF)/$(1)/%: export FLOW_CORNERS := $(HANDOFF_CORNERS)
$(HANDOFF)/$(1)/%: export FLOW_LIBS := $(5)
$(HANDOFF)/$(1)/%: export FLOW_LIBS_SS := $(5)
$(HANDOFF)/$(1)/%: export FLOW_LIBS_FF := $(6)
$(HANDOFF)/$(1)/%: export FLOW_DONT_USE := $(DONT_USE)
$(HANDOFF)/$(1)/%: export FLOW_VIEW_FILE = $$(abspath $$@)

$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF)/stamps/$(1).sum
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF)/stamps/$(1).sum
	@mkdir -p $$(@D)
	cp $(3)/$(1)_$$*.lib $$@

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/stamps/$(1).sum
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

$(HANDOFF)/$(1)/$(1).spef: $(HANDOFF)/stamps/$(1).sum
	@mkdir -p $$(@D)
	cp $(2)/reports/final.spef $$@

$(HANDOFF)/$(1)/$(1).upf: $(8)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_physical.v: private export FLOW_VIEW := physical
$(HANDOFF)/$(1)/$(1)_physical.v: $(HANDOFF)/stamps/$(1).sum flow/common/handoff.tcl
	@mkdir -p $$(@D)
	$$(call pnr_run,flow/common/handoff.tcl,$(HANDOFF)/logs/$(1)_physical.log)

$(HANDOFF)/$(1)/$(1)_%.sdc: export FLOW_VIEW := sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: export SIGNOFF_MODE = $$*
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/stamps/$(1).sum flow/common/handoff.tcl $(7)
	@mkdir -p $$(@D)
	$$(call pnr_run,flow/common/handoff.tcl,$(HANDOFF)/logs/$(1)_$$*_sdc.log)

HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(foreach corner,ss tt ff,$(HANDOFF)/$(1)/$(1)_$(corner).lib) $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_physical.v \
  $(HANDOFF)/$(1)/$(1).spef $(foreach mode,$(4),$(HANDOFF)/$(1)/$(1)_$(mode).sdc) $(HANDOFF)/$(1)/$(1).upf
endef

$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_MODES),$(TOP_LIBS_SS),$(TOP_LIBS_FF),$(TOP_SDC),\
  $(TOP_UPF)))
$(eval $(call handoff_level,$(TILE),$(TILE_BUILD),$(TILE_VIEWS),$(HANDOFF_TILE_MODES),$(LIBS_SS),$(LIBS_FF),$(TILE_SDC),\
  $(TILE_UPF)))

# ABSTRACTS
# The top's abstract is the L of its outline, with obstructions over the arms only and a slot from every
# pin to its edge. The tile's is handed on as its flow wrote it, since the top's layout reads those bytes.
$(HANDOFF_TOP)/$(TOP).lef: $(HANDOFF)/stamps/$(TOP).sum scripts/abstract_outline.py
	@mkdir -p $(@D) $(HANDOFF)/logs
	$(PYTHON) scripts/abstract_outline.py --lef $(HANDOFF_TOP_VIEWS)/$(TOP).lef --def $(HANDOFF_TOP_BUILD)/final.def \
	  --tech-lef $(TECH_LEF) --out $@ | tee $(HANDOFF)/logs/$(TOP)_abstract.log

$(HANDOFF_TILE)/$(TILE).lef: $(HANDOFF)/stamps/$(TILE).sum
	@mkdir -p $(@D)
	cp $(TILE_VIEWS)/$(TILE).lef $@

# README
# Each folder lists its files with what they hold and what made them.
$(HANDOFF_TOP)/README.rst: $(HANDOFF_FILES_$(TOP)) scripts/handoff_readme.py
	$(PYTHON) scripts/handoff_readme.py --folder $(@D) --design $(TOP) --role "$(HANDOFF_TOP_ROLE)" \
	  --modes $(HANDOFF_TOP_MODES) --reports $(HANDOFF_TOP_VIEWS) --estimate --outline --black-box fakeregfile_128x64 --merged $(TILE) \
	  --source "$(TOP).gds=$(HANDOFF_TOP_BUILD)/final.gds" --source "$(TOP).lef=$(HANDOFF_TOP_VIEWS)/$(TOP).lef and final.def" \
	  $(foreach corner,ss tt ff,--source "$(TOP)_$(corner).lib=$(HANDOFF_TOP_VIEWS)/$(TOP)_$(corner).lib") \
	  --source "$(TOP).v=$(HANDOFF_TOP_BUILD)/final.v" --source "$(TOP)_physical.v=$(HANDOFF_TOP_BUILD)/final.odb" \
	  --source "$(TOP).spef=$(HANDOFF_TOP_BUILD)/reports/final.spef" --source "$(TOP).upf=$(TOP_UPF)" \
	  $(foreach mode,$(HANDOFF_TOP_MODES),--source "$(TOP)_$(mode).sdc=$(TOP_SDC) on final.odb")

$(HANDOFF_TILE)/README.rst: $(HANDOFF_FILES_$(TILE)) scripts/handoff_readme.py
	$(PYTHON) scripts/handoff_readme.py --folder $(@D) --design $(TILE) --role "the hardened tile of two lanes" \
	  --modes $(HANDOFF_TILE_MODES) --reports $(TILE_VIEWS) \
	  --source "$(TILE).gds=$(TILE_BUILD)/final.gds" --source "$(TILE).lef=$(TILE_VIEWS)/$(TILE).lef" \
	  $(foreach corner,ss tt ff,--source "$(TILE)_$(corner).lib=$(TILE_VIEWS)/$(TILE)_$(corner).lib") \
	  --source "$(TILE).v=$(TILE_BUILD)/final.v" --source "$(TILE)_physical.v=$(TILE_BUILD)/final.odb" \
	  --source "$(TILE).spef=$(TILE_BUILD)/reports/final.spef" --source "$(TILE).upf=$(TILE_UPF)" \
	  $(foreach mode,$(HANDOFF_TILE_MODES),--source "$(TILE)_$(mode).sdc=$(TILE_SDC) on final.odb")

.PHONY: handoff handoff-check handoff-check-$(TOP) handoff-check-$(TILE) handoff-check-bad
handoff: $(HANDOFF_TILE)/README.rst $(HANDOFF_TOP)/README.rst

# READ-BACK CHECK
# Each view is opened once by the reader that integration uses: KLayout for the GDS, OpenROAD for the rest.
# A view fails on any error or warning while it is read, and on ports that differ from the abstract's. The
# abstract is also read into a small floorplan with stand-ins of its neighbours, placed in the notch and
# beside the outer edges that hold pins at the top, and beside the bus edge at the tile, and a stub from
# every pin is routed to the stand-in that it faces.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_COMMON = --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEFS) --supplies VDD VDD_SW VSS \
  --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --threads $(THREADS) --upf-reader "$(PNR)"
HANDOFF_CHECK_TOP = --design $(TOP) --modes $(HANDOFF_TOP_MODES) $(HANDOFF_CHECK_COMMON) \
  --macro-lefs $(TOP_RAM_LEF) $(HANDOFF_TILE)/$(TILE).lef \
  --libs $(LIBS_SS) $(TOP_RAM_LIB) $(HANDOFF_TILE)/$(TILE)_ss.lib \
  --size $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(HANDOFF_TOP)/$(TOP).lef 2>/dev/null) \
  --black-boxes fakeregfile_128x64 --blocks $(TILE) fakeregfile_128x64 \
  --abstract-sides notch east north --abstract-def $(HANDOFF_TOP_BUILD)/final.def \
  --abstract-pins 'fetch_*' 'edit_*' 'axi_*' 'rail_*' clk_axi rst_axi_n '*' --layers M2-M7
HANDOFF_CHECK_TILE = --design $(TILE) --modes $(HANDOFF_TILE_MODES) $(HANDOFF_CHECK_COMMON) --libs $(LIBS_SS) \
  --size $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(HANDOFF_TILE)/$(TILE).lef 2>/dev/null) \
  --abstract-sides east --abstract-pins '*' --layers M2-M6

# Both levels are checked even where the first fails.
handoff-check: handoff
	@status=0; \
	$(PYTHON) scripts/handoff_check.py --folder $(HANDOFF_TILE) --out $(HANDOFF_CHECK)/$(TILE) $(HANDOFF_CHECK_TILE) || status=1; \
	$(PYTHON) scripts/handoff_check.py --folder $(HANDOFF_TOP) --out $(HANDOFF_CHECK)/$(TOP) $(HANDOFF_CHECK_TOP) || status=1; \
	exit $$status

handoff-check-$(TOP): handoff
	$(PYTHON) scripts/handoff_check.py --folder $(HANDOFF_TOP) --out $(HANDOFF_CHECK)/$(TOP) $(HANDOFF_CHECK_TOP)

handoff-check-$(TILE): handoff
	$(PYTHON) scripts/handoff_check.py --folder $(HANDOFF_TILE) --out $(HANDOFF_CHECK)/$(TILE) $(HANDOFF_CHECK_TILE)

# A copy of the top's folder with its SS timing model cut off halfway and the abstract of the layout flow,
# which blocks the notch, in place of the L. Both views must fail, or the target fails.
HANDOFF_BAD := $(HANDOFF)/bad

handoff-check-bad: handoff
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/$(TOP)
	ln -s $(abspath $(HANDOFF_TOP))/* $(HANDOFF_BAD)/$(TOP)/
	rm $(HANDOFF_BAD)/$(TOP)/$(TOP)_ss.lib $(HANDOFF_BAD)/$(TOP)/$(TOP).lef
	head -c $$(( $$(stat -c %s $(HANDOFF_TOP)/$(TOP)_ss.lib) / 2 )) $(HANDOFF_TOP)/$(TOP)_ss.lib \
	  > $(HANDOFF_BAD)/$(TOP)/$(TOP)_ss.lib
	cp $(HANDOFF_TOP_VIEWS)/$(TOP).lef $(HANDOFF_BAD)/$(TOP)/$(TOP).lef
	@if $(PYTHON) scripts/handoff_check.py --folder $(HANDOFF_BAD)/$(TOP) --out $(HANDOFF_BAD)/check $(HANDOFF_CHECK_TOP) \
	    --only $(TOP)_ss.lib $(TOP).lef > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff check: passed a cut timing model and a blocked notch"; exit 1; fi
	@cat $(HANDOFF_BAD)/check.log
	@test $$(grep -cE '^FAIL  $(TOP)(_ss\.lib +lib|\.lef +abstract) ' $(HANDOFF_BAD)/check.log) -eq 2

# SPARE CELL TABLES
# doc/integration_spares.rst is generated from the final layouts of both levels and committed.
.PHONY: doc-spares
doc-spares: $(BUILD)/tile/final.def $(BUILD)/top/final.def scripts/spare_map.py
	$(PYTHON) scripts/spare_map.py --level asm_tile $(BUILD)/tile/final.def --level asm_top $(BUILD)/top/final.def \
	  --out doc/integration_spares.rst
