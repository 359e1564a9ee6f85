# ----------------------------------------------------------------------------
# sim.mk -- simulator and cell model commands of the checks
# ----------------------------------------------------------------------------

SIM_TOOL    := poppy
MODEL_TOOL  := gatesyn
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800
SIM_SEED    ?= 1

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# $(1) Liberty files, $(2) output. The models have no delays, and registers
# take their data by nonblocking assignment, so a clock tree of any depth
# cannot race the data. Clock gates and macros get no model.
define write_cell_models
	@mkdir -p $(dir $(2))
	@$(MODEL_TOOL) models $(addprefix --lib ,$(1)) -o $(2) > $(2).log 2>&1 || \
	    { tail -n 20 $(2).log; rm -f $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# $(1) file list, $(2) top, $(3) plusargs, $(4) run folder. A failing run does
# not stop make, so that the verdict can name the cause. The exit status and
# the run time in seconds are left in sim.status and sim.time of the folder.
define run_simulation
	@cd $(4) && start=$$(date +%s); status=0; \
	timeout $(SIM_TIMEOUT) $(SIM_TOOL) sim -f $(abspath $(1)) --top $(2) --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --timescale 1ns/1ps $(3) > sim.log 2>&1 || status=$$?; \
	echo $$status > sim.status; echo $$(( $$(date +%s) - start )) > sim.time
endef
