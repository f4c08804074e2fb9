# FOUR-STATE RUNS AND FLAT TIMING
SIMS_BUILD := $(BUILD)/sims
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SIMS_PERIOD_NS := 0.941

ifndef sim_run
include tools/sims.mk
endif

sims_latest = $(firstword $(wildcard $(1)))

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACRO_MODEL := rtl/macro/fakeregfile_128x64.sv

# NETLISTS
# Each level defaults to its latest netlist.
SIM_TOP_NETLIST ?= $(call sims_latest,$(BUILD)/top/final.v $(BUILD)/top/placed.v $(BUILD)/top/synth.v)
SIM_TILE_NETLIST ?= $(call sims_latest,$(BUILD)/tile/final.v $(BUILD)/tile/5_place.v $(BUILD)/tile/synth.v)

# POWER SEQUENCE
# The main testbench's power run on the netlists, with the tiles' outputs and registers unknown while
# the array rail is down. power-sim-open-clamps repeats it on a copy of the top netlist whose clamps
# never close, stops at the first unknown value, and passes only if that run fails.
POWER_SIM_DIR := $(SIMS_BUILD)/power
POWER_TEST ?= power
POWER_BENCH := $(MACRO_MODEL) tb/asm_rail_model.sv tb/asm_tb.sv tb/power/asm_tile_shell.sv tb/power/asm_power_tb.sv
POWER_LEAST := power_ups=2 power_downs=1 off_cycles=100 checked_cycles=1000 tile_unknown_at_power_up_least=1

# $(1) run folder, $(2) extra preparation options, $(3) extra plusargs
define power_sim
	$(PYTHON) scripts/power_sim.py prepare --bench power --top-netlist $(SIM_TOP_NETLIST) \
	  --tile-netlist $(SIM_TILE_NETLIST) --kit-models $(KIT_MODELS) --out $(1) $(2) $(POWER_BENCH)
	$(call sim_run,$(1)/files.f,asm_power_tb,$(1)/sim.log,$(SIM_RANDOM_START) +test=$(POWER_TEST) +period_ns=$(SIMS_PERIOD_NS) $(3))
endef

.PHONY: power-sim power-sim-open-clamps
power-sim:
	$(call power_sim,$(POWER_SIM_DIR))
	$(PYTHON) scripts/power_sim.py judge --log $(POWER_SIM_DIR)/sim.log --exit-code $(POWER_SIM_DIR)/sim.log.exit \
	  --pass-line "BENCH PASS" --summary "POWER SIM SUMMARY" --at-least $(POWER_LEAST)

power-sim-open-clamps:
	$(call power_sim,$(SIMS_BUILD)/power_open_clamps,--open-clamps,+stop_on_x)
	$(PYTHON) scripts/power_sim.py judge --log $(SIMS_BUILD)/power_open_clamps/sim.log \
	  --exit-code $(SIMS_BUILD)/power_open_clamps/sim.log.exit --pass-line "BENCH PASS" \
	  --summary "POWER SIM SUMMARY" --at-least $(POWER_LEAST) --expect-failure

# CONTROL OUTPUTS AFTER RESET
# The RTL and the netlists start with every register unknown.
XCHECK_BENCH := $(MACRO_MODEL) tb/asm_rail_model.sv tb/xcheck/asm_xcheck_tb.sv
XCHECK_LEAST := checked_cycles=1000 early_unknown_cycles=1

# $(1) run folder
define xcheck_judge
	$(PYTHON) scripts/power_sim.py judge --log $(1)/sim.log --exit-code $(1)/sim.log.exit --pass-line "XCHECK PASS" \
	  --summary "XCHECK SUMMARY" --at-least $(XCHECK_LEAST)
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck:
	$(MAKE) -k xcheck-rtl xcheck-netlist

xcheck-rtl:
	$(PYTHON) scripts/power_sim.py prepare --bench rtl --kit-models $(KIT_MODELS) --out $(SIMS_BUILD)/xcheck_rtl \
	  $(RTL_FILES) $(XCHECK_BENCH)
	$(call sim_run,$(SIMS_BUILD)/xcheck_rtl/files.f,asm_xcheck_tb,$(SIMS_BUILD)/xcheck_rtl/sim.log,+period_ns=$(SIMS_PERIOD_NS))
	$(call xcheck_judge,$(SIMS_BUILD)/xcheck_rtl)

xcheck-netlist:
	$(PYTHON) scripts/power_sim.py prepare --bench netlist --top-netlist $(SIM_TOP_NETLIST) \
	  --tile-netlist $(SIM_TILE_NETLIST) --kit-models $(KIT_MODELS) --out $(SIMS_BUILD)/xcheck_netlist $(XCHECK_BENCH)
	$(call sim_run,$(SIMS_BUILD)/xcheck_netlist/files.f,asm_xcheck_tb,$(SIMS_BUILD)/xcheck_netlist/sim.log,+period_ns=$(SIMS_PERIOD_NS))
	$(call xcheck_judge,$(SIMS_BUILD)/xcheck_netlist)

# FLAT TIMING
# The top's netlist with every tile instance linked to the tile's netlist, each level with its own
# parasitics. Routed levels bring their extracted SPEF (sign-off's, else the flow's views). A level
# that is only placed gets estimated parasitics from its placed database, and the clocks stay ideal.
FLAT_DIR := $(SIMS_BUILD)/flat
FLAT_THREADS ?= 3
FLAT_MODES := func array_off shift
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(mode)_ss $(mode)_ff)
FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
FLAT_TOP_NETLIST ?= $(call sims_latest,$(BUILD)/top/final.v $(BUILD)/top/placed.v)
FLAT_TILE_NETLIST ?= $(call sims_latest,$(BUILD)/tile/final.v $(BUILD)/tile/5_place.v)
FLAT_LIBS_SS := $(LIBS_SS) $(BUILD)/kit/fakeregfile_128x64.lib
FLAT_LIBS_FF := $(LIBS_FF) $(BUILD)/kit/fakeregfile_128x64.lib

ifeq ($(notdir $(FLAT_TOP_NETLIST)),final.v)
FLAT_TOP_SPEF_SS ?= $(call sims_latest,$(BUILD)/top/signoff_run/parasitics/SS.spef $(BUILD)/top/views/asm_top_ss.spef \
  $(BUILD)/top/reports/final.spef)
FLAT_TOP_SPEF_FF ?= $(call sims_latest,$(BUILD)/top/signoff_run/parasitics/FF.spef $(BUILD)/top/views/asm_top_ff.spef \
  $(BUILD)/top/reports/final.spef)
FLAT_OWN ?= $(call sims_latest,$(BUILD)/top/signoff_run/report.json $(BUILD)/top/reports/final.json)
FLAT_PROPAGATED ?= 1
# Port budgets count from the registers that the top's own sign-off run chose, for each mode and corner.
flat_reference_sdc = $(ROOT)/$(BUILD)/top/signoff_run/timing/$(1)/$(2)/effective.sdc
else
FLAT_TOP_SPEF_SS ?= $(FLAT_DIR)/top_estimated.spef
FLAT_TOP_SPEF_FF ?= $(FLAT_DIR)/top_estimated.spef
FLAT_OWN ?= $(BUILD)/top/reports/placed.json
FLAT_PROPAGATED ?= 0
flat_reference_sdc =
endif

ifeq ($(notdir $(FLAT_TILE_NETLIST)),final.v)
FLAT_TILE_SPEF_SS ?= $(call sims_latest,$(BUILD)/tile/signoff_run/parasitics/SS.spef $(BUILD)/tile/views/asm_tile_ss.spef)
FLAT_TILE_SPEF_FF ?= $(call sims_latest,$(BUILD)/tile/signoff_run/parasitics/FF.spef $(BUILD)/tile/views/asm_tile_ff.spef)
else
FLAT_TILE_SPEF_SS ?= $(FLAT_DIR)/tile_estimated.spef
FLAT_TILE_SPEF_FF ?= $(FLAT_DIR)/tile_estimated.spef
endif

flat_corner = $(lastword $(subst _, ,$(1)))
flat_mode = $(patsubst %_$(call flat_corner,$(1)),%,$(1))
flat_upper = $(if $(filter ss,$(1)),SS,FF)

.PHONY: flat-timing
flat-timing: THREADS = $(FLAT_THREADS)
flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/result.txt)
	$(PYTHON) scripts/flat_timing.py --own "$(FLAT_OWN)" --out $(FLAT_DIR)/summary.txt $^

$(FLAT_DIR)/%_estimated.spef: FORCE
	@mkdir -p $(@D)/$*_estimate
	@{ echo "set flat_step estimate"; \
	   echo "set flat_db $(ROOT)/$(if $(filter top,$*),$(BUILD)/top/placed.odb,$(BUILD)/tile/5_place.odb)"; \
	   echo "set flat_libs [list $(foreach lib,$(FLAT_LIBS_SS),$(abspath $(lib)))]"; \
	   echo "set flat_platform $(PLATFORM_DIR)"; \
	   echo "set flat_spef $(ROOT)/$@"; \
	   echo "source $(ROOT)/scripts/flat_timing.tcl"; } > $(@D)/$*_estimate/settings.tcl
	$(call pnr_run,$(@D)/$*_estimate/settings.tcl,$(@D)/$*_estimate/estimate.log)

$(FLAT_DIR)/%/result.txt: FORCE $(filter $(FLAT_DIR)/%,$(sort $(FLAT_TOP_SPEF_SS) $(FLAT_TILE_SPEF_SS)))
	@mkdir -p $(@D)
	@rm -f $@
	@{ echo "set flat_step time"; \
	   echo "set flat_mode $(call flat_mode,$*)"; \
	   echo "set flat_corner $(call flat_corner,$*)"; \
	   echo "set flat_check $(if $(filter ss,$(call flat_corner,$*)),setup,hold)"; \
	   echo "set flat_libs [list $(foreach lib,$(FLAT_LIBS_$(call flat_upper,$(call flat_corner,$*))),$(abspath $(lib)))]"; \
	   echo "set flat_top_netlist $(abspath $(FLAT_TOP_NETLIST))"; \
	   echo "set flat_tile_netlist $(abspath $(FLAT_TILE_NETLIST))"; \
	   echo "set flat_tiles {$(FLAT_TILES)}"; \
	   echo "set flat_sdc $(ROOT)/constraints/asm_top.sdc"; \
	   echo "set flat_propagated $(FLAT_PROPAGATED)"; \
	   echo "set flat_reference_sdc {$(call flat_reference_sdc,$(call flat_mode,$*),$(call flat_upper,$(call flat_corner,$*)))}"; \
	   echo "set flat_top_spef {$(abspath $(FLAT_TOP_SPEF_$(call flat_upper,$(call flat_corner,$*))))}"; \
	   echo "set flat_tile_spef {$(abspath $(FLAT_TILE_SPEF_$(call flat_upper,$(call flat_corner,$*))))}"; \
	   echo "set flat_paths $(ROOT)/$(@D)/paths.rpt"; \
	   echo "set flat_result $(ROOT)/$@"; \
	   echo "source $(ROOT)/scripts/flat_timing.tcl"; } > $(@D)/settings.tcl
	@echo "flat timing: $* on $(FLAT_TOP_NETLIST) and $(FLAT_TILE_NETLIST)"
	$(call pnr_run,$(@D)/settings.tcl,$(@D)/timing.log)
