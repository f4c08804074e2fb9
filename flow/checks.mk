CHECKS_BUILD := $(BUILD)/checks
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
RAM_MODEL := rtl/macro/fakeregfile_128x64.sv
SCAN_BENCH := tb/scan/scan_shift_tb.sv

ifndef sim_run
include tools/sims.mk
endif

# LATEST DATABASES
# Each check reads the stage written last, so that it runs on the placed design now and on the routed one once
# it is there. A later stage left over from an earlier run is older and is not taken. Nothing here rebuilds a
# stage.
newest = $(firstword $(shell ls -t $(wildcard $(1)) 2>/dev/null))
CHECK_TILE_NETLIST ?= $(call newest,$(foreach stage,final 9_eco 5_place 4_gpl,$(BUILD)/tile/$(stage).v))
CHECK_TILE_DEF ?= $(call newest,$(foreach stage,final 9_eco 8_route 7_grt 6_cts 5_place 4_gpl,$(BUILD)/tile/$(stage).def))
CHECK_TOP_NETLIST ?= $(call newest,$(CHECK_TOP)/final.v $(CHECK_TOP)/placed.v)
CHECK_TOP_DEF ?= $(call newest,$(foreach stage,final eco route grt cts placed,$(CHECK_TOP)/$(stage).def))
TOP_LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(TOP_RAM_LEF) $(TOP_TILE_LEF)

.PHONY: scan-shift-tile scan-shift-top scan-shift-cut check-floorplan-top-floorplan check-floorplan-top-latest \
  check-floorplan-bad measure measure-vt measure-utilisation measure-channels measure-clock hold-buffers

# SCAN SHIFT
# Chain lengths and polarities come from tracing the netlist. The simulation shifts a sequence through every
# chain with scan_en and scan_mode high and both clocks at 100 MHz. $(1) run folder, $(2) netlists, $(3) top,
# $(4) chains, $(5) clocks, $(6) held inputs, $(7) netlists of the expectations (empty: the same)
define scan_shift
	@rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(2) --top $(3) --chains $(4) $(foreach c,$(5),--clock $(c)) \
	  $(foreach h,$(6),--hold $(h)) $(if $(7),--reference $(7)) --cell-models $(CELL_MODELS) --models $(RAM_MODEL) \
	  --bench $(SCAN_BENCH) --out $(1)
	$(call sim_run,$(1)/files.f,scan_shift_tb,$(1)/sim.log,)
	$(PYTHON) scripts/scan_shift.py judge --out $(1) --log $(1)/sim.log --exit-code $(1)/sim.log.exit
endef

SCAN_HOLD_TILE := scan_en=1 rst_n=1
SCAN_HOLD_TOP := scan_en=1 scan_mode=1 rst_n=1 rst_axi_n=1 rail_ack=1

scan-shift-tile:
	@test -n "$(CHECK_TILE_NETLIST)" || { echo "scan shift: no tile netlist in $(BUILD)/tile"; exit 1; }
	$(call scan_shift,$(CHECKS_BUILD)/scan_tile,$(CHECK_TILE_NETLIST),asm_tile,2,clk,$(SCAN_HOLD_TILE))

scan-shift-top:
	@test -n "$(CHECK_TOP_NETLIST)" -a -n "$(CHECK_TILE_NETLIST)" || { echo "scan shift: no top or tile netlist"; exit 1; }
	$(call scan_shift,$(CHECKS_BUILD)/scan_top,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST),asm_top,20,clk clk_axi,\
	  $(SCAN_HOLD_TOP))

# The tile netlist with one link cut in the middle of chain 0. Both the trace of the cut copy and its
# simulation against the intact chains must fail; the target fails if either passes.
scan-shift-cut: scan-shift-tile
	@mkdir -p $(CHECKS_BUILD)/cut
	$(PYTHON) scripts/scan_shift.py cut --netlist $(CHECK_TILE_NETLIST) --chains-from $(CHECKS_BUILD)/scan_tile \
	  --chain 0 --out $(CHECKS_BUILD)/cut/asm_tile_cut.v
	@if $(MAKE) --no-print-directory scan-shift-tile CHECK_TILE_NETLIST=$(CHECKS_BUILD)/cut/asm_tile_cut.v \
	    CHECKS_BUILD=$(CHECKS_BUILD)/cut/trace > $(CHECKS_BUILD)/cut/trace.log 2>&1; then \
	  echo "scan shift: the trace passed a cut chain"; exit 1; fi
	@grep 'SCAN SHIFT FAIL' $(CHECKS_BUILD)/cut/trace.log
	@if $(MAKE) --no-print-directory scan-shift-cut-simulation > $(CHECKS_BUILD)/cut/simulation.log 2>&1; then \
	  echo "scan shift: the simulation passed a cut chain"; exit 1; fi
	@grep -E 'FAIL|^ +0 ' $(CHECKS_BUILD)/cut/simulation.log

.PHONY: scan-shift-cut-simulation
scan-shift-cut-simulation:
	$(call scan_shift,$(CHECKS_BUILD)/cut/simulation,$(CHECKS_BUILD)/cut/asm_tile_cut.v,asm_tile,2,clk,$(SCAN_HOLD_TILE),\
	  $(CHECK_TILE_NETLIST))

# FLOORPLAN RULES OF THE TOP
# The floorplan mode reads the database before placement, so CI can hold the L, the blocks, the pins and the
# grid to their rules without placing the top.
TOP_FLOORPLAN_SETTINGS = --setting utilisation=$(TOP_COLUMN_UTILISATION) --setting signal_layers=M2-M7 \
  --setting clock_layers=M2-M7 --setting pin_room=$(TOP_PIN_ROOM) --setting scan_chains=4

check-floorplan-top-floorplan: $(BUILD)/top/floorplan.odb
	$(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json --def $(BUILD)/top/floorplan.def \
	  --lef $(TOP_LAYOUT_LEFS) --reports $(BUILD)/top/reports --stage 1_floorplan --mode floorplan \
	  $(TOP_FLOORPLAN_SETTINGS)

# The placement stage's records (its constraint check) stand for the later stages too.
check-floorplan-top-latest:
	@test -n "$(CHECK_TOP_DEF)" || { echo "floorplan rules: no placed or final DEF in $(CHECK_TOP)"; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json --def $(CHECK_TOP_DEF) \
	  --lef $(TOP_LAYOUT_LEFS) --reports $(BUILD)/top/reports --stage placed $(TOP_FLOORPLAN_SETTINGS)

# A copy of the top's DEF with a read-link pin moved off the notch, a left tile mirrored back, a wire across
# the notch, its filler turned into logic, a spare flop clocked and another put to use. The pin group,
# orientation, bus edge, notch, pin band room, spare flop and plain flop checks must each fail on it.
CHECK_BAD_FAILS := pins fetch_|block orientation|tile bus edges|notch free of wires|pin band room|spare flops|plain flops
check-floorplan-bad:
	@test -n "$(CHECK_TOP_DEF)" || { echo "floorplan rules: no placed or final DEF in $(CHECK_TOP)"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/floorplan_bad
	$(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json --def $(CHECK_TOP_DEF) \
	  --lef $(TOP_LAYOUT_LEFS) --reports $(BUILD)/top/reports --break-def pin:fetch_valid,tile:u_tile2,wire:edit_valid,filler:INVx1_ASAP7_75t_R,spare_clock:spare_01_clamp_sdfhx1_0,spare_use:spare_02_control_dffasrhqnx1_0 \
	  --out-def $(CHECKS_BUILD)/floorplan_bad/bad.def
	@if $(PYTHON) scripts/check_floorplan.py --rules flow/top/floorplan_rules.json \
	    --def $(CHECKS_BUILD)/floorplan_bad/bad.def --lef $(TOP_LAYOUT_LEFS) --reports $(BUILD)/top/reports \
	    --stage placed $(TOP_FLOORPLAN_SETTINGS) > $(CHECKS_BUILD)/floorplan_bad/check.log 2>&1; then \
	  echo "floorplan rules: passed a DEF with a moved pin, a mirrored tile, a band full of logic and a clocked or used spare"; exit 1; fi
	@grep -E '^FAIL  ($(CHECK_BAD_FAILS))' $(CHECKS_BUILD)/floorplan_bad/check.log
	@test $$(grep -cE '^FAIL  ($(CHECK_BAD_FAILS))' $(CHECKS_BUILD)/floorplan_bad/check.log) -eq 7

# MEASUREMENTS
# Figures that sign-off does not give, from the latest database of each level. The results land in
# $(CHECKS_BUILD)/measure, and the run records in runs/ quote them.
MEASURE := $(CHECKS_BUILD)/measure

measure: measure-vt measure-utilisation measure-channels measure-clock

measure-vt:
	@mkdir -p $(MEASURE)
	$(PYTHON) scripts/measure_vt.py --limit $(TILE_SLVT_MAX) --netlist tile=$(CHECK_TILE_DEF) \
	  --netlist top=$(CHECK_TOP_DEF) --copies tile=8 | tee $(MEASURE)/vt.txt

measure-utilisation:
	@mkdir -p $(MEASURE)
	$(PYTHON) scripts/measure_layout.py utilisation --def tile=$(CHECK_TILE_DEF) --def top=$(CHECK_TOP_DEF) \
	  --lef $(TOP_LAYOUT_LEFS) | tee $(MEASURE)/utilisation.txt

measure-channels:
	@mkdir -p $(MEASURE)
	$(PYTHON) scripts/measure_layout.py channels --def top=$(CHECK_TOP_DEF) --lef $(TOP_LAYOUT_LEFS) \
	  --rules flow/top/floorplan_rules.json | tee $(MEASURE)/channels.txt

# Clock at the tile boundary. The tile's latency at its port registers comes from its flow's arrival report.
# The top is timed again here, because its flow's report leaves out the tiles' clock pins.
CHECK_TILE_ARRIVALS ?= $(call newest,$(foreach stage,final 9_eco 8_route 7_grt 6_cts,\
  $(BUILD)/tile/reports/$(stage)_clock_arrivals.txt))
CHECK_TOP_TREE_STAGE ?= $(notdir $(basename $(call newest,$(foreach stage,final eco route grt cts,\
  $(CHECK_TOP)/$(stage).odb))))

measure-clock: THREADS := 3
measure-clock: export PLATFORM_DIR := $(PLATFORM_DIR)
measure-clock: export MEASURE_DB = $(ROOT)/$(CHECK_TOP)/$(CHECK_TOP_TREE_STAGE).odb
measure-clock: export MEASURE_LEFS = $(TOP_LAYOUT_LEFS)
measure-clock: export MEASURE_LIBS = $(LIBS_SS) $(TOP_RAM_LIB) $(TOP_TILE_LIB)
measure-clock: export MEASURE_SDC = $(ROOT)/$(TOP_SDC)
measure-clock: export MEASURE_SPEF = $(wildcard $(ROOT)/$(CHECK_TOP)/reports/$(CHECK_TOP_TREE_STAGE).spef)
measure-clock: export MEASURE_OUT = $(ROOT)/$(MEASURE)/clock_top
measure-clock: export MEASURE_STATIC := scan_en scan_mode rst_n rst_axi_n rail_ack
measure-clock: export MEASURE_COMMON := $(ROOT)/flow/common
measure-clock:
	@test -n "$(CHECK_TILE_ARRIVALS)" -a -n "$(CHECK_TOP_TREE_STAGE)" || \
	  { echo "measure: no clock tree yet in the tile or the top"; exit 1; }
	@mkdir -p $(MEASURE)
	$(call pnr_run,scripts/measure_clock.tcl,$(MEASURE)/clock_top.log)
	$(PYTHON) scripts/measure_clock.py --tile-arrivals $(CHECK_TILE_ARRIVALS) --top $(MEASURE)/clock_top \
	  --stage $(CHECK_TOP_TREE_STAGE) | tee $(MEASURE)/clock.txt

# HOLD BUFFERS
# The top's hold buffers after each stage that adds them, by the endpoint and launch of the worst hold path
# through each, with the clock arrivals at FF at both ends (runs/009).
HOLD_STAGES ?= cts grt final

# The final count is judged against the plan's budget, and release 1.1's report (tests/release_1.1) must fail it.
HOLD_BUFFER_MAX := 4600

.PHONY: hold-buffers hold-buffers-bad
hold-buffers: $(foreach stage,$(HOLD_STAGES),$(CHECKS_BUILD)/hold/$(stage).txt)
	@cat $^
	$(PYTHON) scripts/hold_budget.py --report $(CHECKS_BUILD)/hold/final.txt --max $(HOLD_BUFFER_MAX)

hold-buffers-bad:
	$(PYTHON) scripts/hold_budget.py --report tests/release_1.1/hold_buffers.txt --max $(HOLD_BUFFER_MAX) --expect-failure

$(CHECKS_BUILD)/hold/%.txt: THREADS := 4
$(CHECKS_BUILD)/hold/%.txt: export PLATFORM_DIR := $(PLATFORM_DIR)
$(CHECKS_BUILD)/hold/%.txt: export HOLD_LEFS = $(TOP_LAYOUT_LEFS)
$(CHECKS_BUILD)/hold/%.txt: export HOLD_LIBS = $(LIBS_FF) $(TOP_RAM_LIB) $(TOP_TILE_LIB_FF)
$(CHECKS_BUILD)/hold/%.txt: export HOLD_SDC = $(ROOT)/$(TOP_SDC)
$(CHECKS_BUILD)/hold/%.txt: export HOLD_DB = $(ROOT)/$(CHECK_TOP)/$*.odb
$(CHECKS_BUILD)/hold/%.txt: export HOLD_SPEF = $(wildcard $(ROOT)/$(CHECK_TOP)/reports/$*.spef)
$(CHECKS_BUILD)/hold/%.txt: export HOLD_OUT = $(ROOT)/$@
$(CHECKS_BUILD)/hold/%.txt: scripts/hold_buffers.tcl FORCE
	@test -f $(CHECK_TOP)/$*.odb || { echo "hold buffers: no $(CHECK_TOP)/$*.odb"; exit 1; }
	@mkdir -p $(@D)
	$(call pnr_run,scripts/hold_buffers.tcl,$(CHECKS_BUILD)/hold/$*.log)
