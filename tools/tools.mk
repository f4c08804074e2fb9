# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# $(1) log file. The script reads its inputs from SYNTH_* variables in the environment.
define synth_run
	@echo "synthesis: $(SYNTH_TOP) -> $(SYNTH_OUT_DIR)"
	@if ! $(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1; then tail -n 30 $(1); echo "synthesis failed, see $(1)"; exit 1; fi
	@grep -E '^Note: \[FLOW-04[012]\]' $(1) || true
endef

# PLACE AND ROUTE
PNR := laypnr
PNR_HOOK_DIR := tools/hooks
export FLOW_HOOK_DIR := $(ROOT)/$(PNR_HOOK_DIR)

# The timer only warns when a constraint names an object that does not exist. The flow treats that as an
# error, as it does any error line.
PNR_LOG_FATAL := ^\[WARNING STA-[0-9]+\] .* not found|^\[ERROR |^Error:

# $(1) stage script, $(2) log file
define pnr_run
	@echo "layout: $(notdir $(1)) -> $(2)"
	@mkdir -p $(dir $(2))
	@if ! $(PNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1; then tail -n 30 $(2); echo "layout step $(1) failed, see $(2)"; exit 1; fi
	@if grep -E '$(PNR_LOG_FATAL)' $(2); then echo "layout step $(1): see $(2)"; exit 1; fi
endef

# EQUIVALENCE
empty :=
space := $(empty) $(empty)
comma := ,
EQCHECK := eqcheck
EQCHECK_JOB := tools/eqcheck/job.yaml.in
EQCHECK_WALL_S := 3600

# $(1) work folder (real path, no link on the way), $(2) top, $(3) netlist, $(4) synthesis stages folder,
# $(5) liberty files, $(6) RTL files, $(7) output ports that the layout added, $(8) inputs held in the
# functional mode (name=value ...), $(9) clocks, $(10) free or dont_care for the reference's unknown values
define equiv_run
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: $(3) against RTL of $(2) in $(1)"
	$(SYNTH) ref --top $(2) $(foreach l,$(5),--lib $(l)) $(foreach p,$(7),--remove-port $(p)) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(6) > $(1)/ref.log 2>&1
	@$(PYTHON) tools/eqcheck/strip_ports.py $(3) $(1)/in/netlist.v $(7)
	@cp -r $(4) $(1)/in/stages
	@sed -e 's|@TOP@|$(2)|g' -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach l,$(5),"$(l)"))|' \
	     -e 's|@CLOCKS@|$(subst $(space),$(comma)$(space),$(foreach c,$(9),"$(c)"))|' \
	     -e 's|@CONSTANTS@|$(subst :,: ,$(subst $(space),$(comma)$(space),$(subst =,:,$(8))))|' \
	     -e 's|@GOLDEN_X@|$(strip $(10))|' -e 's|@WALL@|$(EQCHECK_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' $(EQCHECK_JOB) > $(1)/job.yaml
	@if [ "$(strip $(10))" = free ] && grep -qE '^(x|undriven|full_case|parallel_case|z)\b' $(1)/in/ref.findings; then \
	    grep -E '^(x|undriven|full_case|parallel_case|z)\b' $(1)/in/ref.findings; \
	    echo "equivalence: the RTL holds unknown values; a proof needs golden_x dont_care once they are reviewed"; exit 1; fi
	@cd $(1) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code; }
	@tail -n 5 $(1)/eqcheck.log
	@code=$$(cat $(1)/exit_code); if [ "$$code" != 0 ]; then echo "equivalence: FAILED (exit $$code), see $(1)/eqcheck.log"; exit 1; fi
	@echo "equivalence: PASS"
endef
