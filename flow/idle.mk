# TILE OUTPUTS IDLE AT 0
# Every run of the top testbench on the RTL, with a checker bound to each asm_tile instance. Sign-off's
# bench may not reach inside the design, so this runs beside it. tile-idle-check-bad repeats the runs on a
# copy of asm_tile whose band clock gate stays off on the edge after a band word, and passes only if the
# checker fires in every run.
IDLE_BUILD := $(BUILD)/checks/idle
IDLE_PERIOD_NS := 0.941
IDLE_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

ifndef sim_run
include tools/sims.mk
endif

idle_design = $(shell $(PYTHON) -c "import json; print(' '.join($(1)))" 2>/dev/null)
IDLE_RTL := $(call idle_design,json.load(open('$(CHECK_SOURCE)/design.json'))['files'])
IDLE_TESTS := $(call idle_design,p.split('=', 1)[1] for p in json.load(open('$(CHECK_SOURCE)/design.json'))['bench']['plusargs'] \
  if p.startswith('+test='))
IDLE_BENCH := rtl/macro/fakeregfile_128x64.sv $(call idle_design,json.load(open('$(CHECK_SOURCE)/design.json'))['bench']['files'])
IDLE_CHECKER := $(addprefix $(CHECK_SOURCE)/tb/idle/,asm_idle_check_pkg.sv asm_tile_idle_check.sv)
IDLE_LEAST := tiles=8 checked_cycles=1000

# The mutated enable term, as the mutants check's survivor 92 has it
IDLE_GATE_TERM := band_valid_next || band_valid\[j\] || !rst_n
IDLE_BAD_TERM := band_valid_next || !band_valid[j] || !rst_n

.PHONY: tile-idle-check tile-idle-check-bad
.NOTPARALLEL: tile-idle-check tile-idle-check-bad

# $(1) run folder, $(2) RTL files
define idle_prepare
	@rm -rf $(1) && mkdir -p $(1)
	@test -n "$(IDLE_TESTS)" -a -n "$(IDLE_RTL)" || { echo "tile idle check: no runs or RTL files in design.json"; exit 1; }
	$(PYTHON) scripts/power_sim.py prepare --bench rtl --kit-models $(IDLE_KIT_MODELS) --out $(1) $(2) $(IDLE_BENCH) \
	  $(IDLE_CHECKER)
endef

$(IDLE_BUILD)/rtl/files.f: FORCE
	$(call idle_prepare,$(@D),$(IDLE_RTL))

# The tile's file as the design list names it
IDLE_TILE_RTL := $(filter %rtl/tile/asm_tile.sv,$(IDLE_RTL))

$(IDLE_BUILD)/bad/files.f: $(IDLE_TILE_RTL) FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	sed 's/$(IDLE_GATE_TERM)/$(IDLE_BAD_TERM)/' $< > $(@D)/asm_tile.sv
	@test "$$(diff $< $(@D)/asm_tile.sv | grep -c '^>')" = 1 || \
	  { echo "tile idle check: the band clock gate enable was not found once in $<"; exit 1; }
	@diff $< $(@D)/asm_tile.sv || true
	$(PYTHON) scripts/power_sim.py prepare --bench rtl --kit-models $(IDLE_KIT_MODELS) --out $(@D) \
	  $(patsubst $<,$(@D)/asm_tile.sv,$(IDLE_RTL)) $(IDLE_BENCH) $(IDLE_CHECKER)

idle_run = $(call sim_run,$<,asm_tb,$@,+test=$* +period_ns=$(IDLE_PERIOD_NS))

# The runs go without -e, because with it a simulator exit of 1 ends the recipe before its code is kept,
# and the log is then deleted as a failed target.
$(IDLE_BUILD)/rtl/%.log $(IDLE_BUILD)/bad/%.log: .SHELLFLAGS := -u -o pipefail -c

$(IDLE_BUILD)/rtl/%.log: $(IDLE_BUILD)/rtl/files.f FORCE
	$(idle_run)

$(IDLE_BUILD)/bad/%.log: $(IDLE_BUILD)/bad/files.f FORCE
	$(idle_run)

tile-idle-check: $(IDLE_BUILD)/rtl/files.f $(foreach test,$(IDLE_TESTS),$(IDLE_BUILD)/rtl/$(test).log)
	@failed=""; \
	for test in $(IDLE_TESTS); do \
	  echo "$$test:"; \
	  $(PYTHON) scripts/power_sim.py judge --log $(IDLE_BUILD)/rtl/$$test.log --exit-code $(IDLE_BUILD)/rtl/$$test.log.exit \
	    --pass-line "BENCH PASS" --summary "IDLE CHECK SUMMARY" --at-least $(IDLE_LEAST) || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "tile idle check: FAIL in$$failed"; exit 1; fi
	@echo "tile idle check: PASS in $(words $(IDLE_TESTS)) runs"

# The bench is expected to pass here, because no port of asm_top shows the held word, so the runs count
# only if the checker reported it.
tile-idle-check-bad: $(IDLE_BUILD)/bad/files.f $(foreach test,$(IDLE_TESTS),$(IDLE_BUILD)/bad/$(test).log)
	@silent=""; \
	for test in $(IDLE_TESTS); do \
	  log=$(IDLE_BUILD)/bad/$$test.log; \
	  echo "$$test:"; \
	  $(PYTHON) scripts/power_sim.py judge --log $$log --exit-code $$log.exit --pass-line "BENCH PASS" \
	    --summary "IDLE CHECK SUMMARY" --at-least $(IDLE_LEAST) --expect-failure || true; \
	  grep -q 'IDLE CHECK FAIL .* band_data [0-9a-f]* while band_valid is low' $$log || silent="$$silent $$test"; \
	done; \
	if [ -n "$$silent" ]; then echo "tile idle check: the checker passed the held band word in$$silent"; exit 1; fi
	@echo "tile idle check: the checker fired in all $(words $(IDLE_TESTS)) runs on the mutated tile"
