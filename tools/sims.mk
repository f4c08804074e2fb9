# FOUR-STATE SIMULATION
SIM := poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

# Kit registers start from random values and behavioural ones (the macro model) from 0, as on silicon
# after power-up, so that an unknown value in a run can only come from the switched rail. Without
# these options every register starts unknown.
SIM_RANDOM_START = -initreg random:$(SIM_SEED) --x-initial 0

# $(1) file list, $(2) top module, $(3) log file, $(4) start options and plusargs, $(5) folder to run in, for a
# bench that reads its data by relative paths (default: here). The simulator's exit code, also one from a
# build that failed, is kept in $(3).exit for the judging step, which also reads the log.
define sim_run
	@echo "simulation: $(2) $(4) -> $(3)"
	@mkdir -p $(dir $(3))
	@code=0; $(if $(5),cd $(5) && )$(SIM) sim -f $(abspath $(1)) --top $(2) --seed $(SIM_SEED) -nospecify \
	  --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(abspath $(3)) 2>&1 || code=$$?; \
	  echo $$code > $(abspath $(3)).exit
endef
