# FOUR-STATE RUNS AND FLAT TIMING
SIMS_BUILD := $(BUILD)/sims
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SIMS_PERIOD_NS := 0.941

ifndef sim_run
include tools/sims.mk
endif

sims_latest = $(firstword $(wildcard $(1)))

design_files = $(if $(wildcard $(1)/design.json),\
  $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)/design.json'))['files']))"))
RTL_FILES := $(call design_files,$(CHECK_SOURCE))
MACRO_MODEL := rtl/macro/fakeregfile_128x64.sv

# RELEASE 1.0
# The bad input of the rail-loss runs: release 1.0's RTL, made on a copy by taking the rail-loss fix out of
# rtl/top, and its top synthesised as the current one is.
RELEASE_BUILD := $(BUILD)/release_1.0
RELEASE_SRC := $(RELEASE_BUILD)/src
RELEASE_PATCH := tests/release_1.0/rail_loss.patch
RELEASE_RTL_FILES = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(RELEASE_SRC)/design.json'))['files']))")
RELEASE_TOP_NETLIST := $(RELEASE_BUILD)/synth.v

.PHONY: release-1.0-src release-1.0-synth
release-1.0-src: $(RELEASE_SRC)/design.json

$(RELEASE_BUILD)/stamps/src.sum: $(RELEASE_PATCH) $(call design_files,.) design.json FORCE
	$(call content_stamp,)

$(RELEASE_SRC)/design.json: $(RELEASE_BUILD)/stamps/src.sum scripts/patched_copy.py
	rm -rf $(RELEASE_SRC)
	$(PYTHON) scripts/patched_copy.py --out $(RELEASE_SRC) --design design.json --patch $(RELEASE_PATCH) rtl

release-1.0-synth: $(RELEASE_SRC)/design.json
	$(MAKE) top-synth TOP_BUILD=$(RELEASE_BUILD) TOP_RTL="$(addprefix $(RELEASE_SRC)/,$(TOP_RTL))"

# NETLISTS
# Each level defaults to its latest netlist.
SIM_TOP_NETLIST ?= $(call sims_latest,$(CHECK_TOP)/final.v $(CHECK_TOP)/placed.v $(CHECK_TOP)/synth.v)
SIM_TILE_NETLIST ?= $(call sims_latest,$(BUILD)/tile/final.v $(BUILD)/tile/5_place.v $(BUILD)/tile/synth.v)

# POWER SEQUENCE
# The main testbench's power and rail-loss runs on the netlists, with the tiles' outputs and registers unknown
# while the array rail is down (from a cycle ahead of the acknowledge's fall in a rail loss). power-sim-open-clamps
# repeats the power run on a copy of the top netlist whose clamps never close, stops at the first unknown value,
# and passes only if that run fails. power-sim-rail-loss-release runs the rail loss on release 1.0's synthesised
# top, whose tile credits reach the read link unknown, and passes only if that run fails.
POWER_SIM_DIR := $(SIMS_BUILD)/power
POWER_BENCH := $(MACRO_MODEL) $(addprefix $(CHECK_SOURCE)/tb/,asm_rail_model.sv asm_tb.sv power/asm_tile_shell.sv power/asm_power_tb.sv)
POWER_LEAST := power_ups=2 power_downs=1 off_cycles=100 checked_cycles=1000 tile_unknown_at_power_up_least=1
RAIL_LOSS_LEAST := power_ups=2 off_cycles=100 checked_cycles=1000 rail_losses=4

# $(1) run folder, $(2) test, $(3) extra preparation options, $(4) extra plusargs, $(5) top netlist
define power_sim
	$(PYTHON) scripts/power_sim.py prepare --bench power --top-netlist $(5) \
	  --tile-netlist $(SIM_TILE_NETLIST) --kit-models $(KIT_MODELS) --out $(1) $(3) $(POWER_BENCH)
	$(call sim_run,$(1)/files.f,asm_power_tb,$(1)/sim.log,$(SIM_RANDOM_START) +test=$(2) +period_ns=$(SIMS_PERIOD_NS) $(4))
endef

# $(1) run folder, $(2) figures that the summary must reach, $(3) extra judge options
define power_judge
	$(PYTHON) scripts/power_sim.py judge --log $(1)/sim.log --exit-code $(1)/sim.log.exit --pass-line "BENCH PASS" \
	  --summary "POWER SIM SUMMARY" --at-least $(2) $(3)
endef

.PHONY: power-sim power-sim-power power-sim-rail-loss power-sim-open-clamps power-sim-rail-loss-release
power-sim:
	$(MAKE) -k power-sim-power power-sim-rail-loss

power-sim-power:
	$(call power_sim,$(POWER_SIM_DIR),power,,,$(SIM_TOP_NETLIST))
	$(call power_judge,$(POWER_SIM_DIR),$(POWER_LEAST))

power-sim-rail-loss:
	$(call power_sim,$(SIMS_BUILD)/rail_loss,rail_loss,,,$(SIM_TOP_NETLIST))
	$(call power_judge,$(SIMS_BUILD)/rail_loss,$(RAIL_LOSS_LEAST))

power-sim-open-clamps:
	$(call power_sim,$(SIMS_BUILD)/power_open_clamps,power,--open-clamps,+stop_on_x,$(SIM_TOP_NETLIST))
	$(call power_judge,$(SIMS_BUILD)/power_open_clamps,$(POWER_LEAST),--expect-failure)

power-sim-rail-loss-release: release-1.0-synth
	$(call power_sim,$(SIMS_BUILD)/rail_loss_release,rail_loss,,,$(RELEASE_TOP_NETLIST))
	$(call power_judge,$(SIMS_BUILD)/rail_loss_release,$(RAIL_LOSS_LEAST),--expect-failure \
	  --expect-line 'BENCH FAIL .*fetch_credit_valid is x|POWER SIM FAIL .*: outputs')

# HOSTILE TILE OUTPUTS
# The main testbench's rail-loss run on the RTL, wrapped so that the tiles drive hostile values through
# every loss (tb/hostile/asm_hostile_tb.sv). rail-loss-hostile-release runs the same bench on release 1.0's
# RTL, which counts credits that the tiles drove before the clamps closed, and passes only if that run
# fails on such a credit.
HOSTILE_BENCH := $(MACRO_MODEL) $(addprefix $(CHECK_SOURCE)/tb/,asm_rail_model.sv asm_tb.sv hostile/asm_hostile_tb.sv)

# $(1) run folder, $(2) RTL files
define hostile_sim
	$(PYTHON) scripts/power_sim.py prepare --bench rtl --kit-models $(KIT_MODELS) --out $(1) $(2) $(HOSTILE_BENCH)
	$(call sim_run,$(1)/files.f,asm_hostile_tb,$(1)/sim.log,+test=rail_loss +period_ns=$(SIMS_PERIOD_NS))
endef

.PHONY: rail-loss-hostile rail-loss-hostile-release
rail-loss-hostile:
	$(call hostile_sim,$(SIMS_BUILD)/hostile,$(RTL_FILES))
	$(PYTHON) scripts/power_sim.py judge --log $(SIMS_BUILD)/hostile/sim.log --exit-code $(SIMS_BUILD)/hostile/sim.log.exit \
	  --pass-line "BENCH PASS"

rail-loss-hostile-release: release-1.0-src
	$(call hostile_sim,$(SIMS_BUILD)/hostile_release,$(RELEASE_RTL_FILES))
	$(PYTHON) scripts/power_sim.py judge --log $(SIMS_BUILD)/hostile_release/sim.log \
	  --exit-code $(SIMS_BUILD)/hostile_release/sim.log.exit --pass-line "BENCH PASS" --expect-failure \
	  --expect-line 'BENCH FAIL .*credit returned twice or unasked'

# CONTROL OUTPUTS AFTER RESET
# The RTL and the netlists start with every register unknown.
XCHECK_BENCH := $(MACRO_MODEL) $(addprefix $(CHECK_SOURCE)/tb/,asm_rail_model.sv xcheck/asm_xcheck_tb.sv)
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
FLAT_TOP_NETLIST ?= $(call sims_latest,$(CHECK_TOP)/final.v $(CHECK_TOP)/placed.v)
FLAT_TILE_NETLIST ?= $(call sims_latest,$(BUILD)/tile/final.v $(BUILD)/tile/5_place.v)
FLAT_LIBS_SS := $(LIBS_SS) $(BUILD)/kit/fakeregfile_128x64.lib
FLAT_LIBS_FF := $(LIBS_FF) $(BUILD)/kit/fakeregfile_128x64.lib

ifeq ($(notdir $(FLAT_TOP_NETLIST)),final.v)
FLAT_TOP_SPEF_SS ?= $(call sims_latest,$(CHECK_TOP)/signoff_run/parasitics/SS.spef $(CHECK_TOP)/views/asm_top_ss.spef \
  $(CHECK_TOP)/reports/final.spef)
FLAT_TOP_SPEF_FF ?= $(call sims_latest,$(CHECK_TOP)/signoff_run/parasitics/FF.spef $(CHECK_TOP)/views/asm_top_ff.spef \
  $(CHECK_TOP)/reports/final.spef)
FLAT_OWN ?= $(call sims_latest,$(CHECK_TOP)/signoff_run/report.json $(CHECK_TOP)/reports/final.json)
FLAT_PROPAGATED ?= 1
# Port budgets count from the registers that the top's own sign-off run chose, for each mode and corner.
flat_reference_sdc = $(ROOT)/$(CHECK_TOP)/signoff_run/timing/$(1)/$(2)/effective.sdc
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

# WINDOW OF 64 BASES
# The main testbench on asm_top built with WINDOW = 64 on a copy of the RTL whose package sets that width
# (tests/window_64/window.patch), with the cases that the model made at that width (tests/cases/w64). The bench
# reads its cases from tests/cases below the folder that it runs in. window-64-unmended runs the workload on a
# copy whose tile sets its own width of 48 in place of the package's (tests/window_64/unmended.patch) and passes
# only if that run fails on a window record.
W64_BUILD := $(SIMS_BUILD)/window_64
W64_PATCH := tests/window_64/window.patch
UNMENDED_PATCH := tests/window_64/unmended.patch
W64_TESTS := workload limits boundaries backpressure reset_core reset_axi power rail_loss axi_burst lanes
BENCH_FILES := $(MACRO_MODEL) tb/asm_rail_model.sv tb/asm_tb.sv
BENCH_JUDGE = $(PYTHON) scripts/power_sim.py judge --log $(1)/sim.log --exit-code $(1)/sim.log.exit --pass-line "BENCH PASS"

# $(1) source copy, $(2) patches
define patched_source
	rm -rf $(1)
	$(PYTHON) scripts/patched_copy.py --out $(1) --design design.json $(foreach patch,$(2),--patch $(patch)) rtl
endef

# $(1) run folder, $(2) test, $(3) design files, $(4) case folder (default tests/cases), $(5) start options
define bench_sim
	$(PYTHON) scripts/power_sim.py prepare --bench rtl --kit-models $(KIT_MODELS) --out $(1) $(3) $(BENCH_FILES)
	$(if $(4),mkdir -p $(1)/tests && ln -sfn $(ROOT)/$(4) $(1)/tests/cases)
	$(call sim_run,$(1)/files.f,asm_tb,$(1)/sim.log,$(5) +test=$(2) +period_ns=$(SIMS_PERIOD_NS),$(if $(4),$(1)))
endef

.PHONY: window-64 window-64-source window-64-unmended window-64-unmended-source $(addprefix window-64-,$(W64_TESTS))
window-64: $(addprefix window-64-,$(W64_TESTS))

window-64-source:
	$(call patched_source,$(W64_BUILD)/src,$(W64_PATCH))

$(addprefix window-64-,$(W64_TESTS)): window-64-%: window-64-source
	$(call bench_sim,$(W64_BUILD)/$*,$*,$(call design_files,$(W64_BUILD)/src),tests/cases/w64)
	$(call BENCH_JUDGE,$(W64_BUILD)/$*) $(if $(filter workload,$*),--throughput 64)

window-64-unmended-source:
	$(call patched_source,$(W64_BUILD)/src_unmended,$(W64_PATCH) $(UNMENDED_PATCH))

window-64-unmended: window-64-unmended-source
	$(call bench_sim,$(W64_BUILD)/unmended,workload,$(call design_files,$(W64_BUILD)/src_unmended),tests/cases/w64)
	$(call BENCH_JUDGE,$(W64_BUILD)/unmended) --expect-failure --expect-line 'BENCH FAIL .*record mismatch'

