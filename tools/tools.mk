# ----------------------------------------------------------------------------
# tools.mk -- synthesis, layout and equivalence tool commands
# ----------------------------------------------------------------------------

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
EQUIV_TOOL   := eqcheck
# SAT solver of the ECO's netlist comparison: a DIMACS file in, a proof file out
ECO_SAT      := $(EQUIV_TOOL) sat
TOOL_TIMEOUT ?= 3600

# ----------------------------------------------------------------------------
# Messages that stop the flow
# ----------------------------------------------------------------------------

# SDC-002 is a constraint that could not be applied or named nothing, SDC-006
# a port without a delay, SEQ-012 a register of the gating exceptions that
# names nothing. STA-0xxx "not found" is an SDC object that matches nothing,
# and "does nothing" an exception left empty by it.
SYNTH_FATAL  := 'ERROR|Error:|SDC-002|SDC-006|SEQ-012'
LAYOUT_FATAL := '^\[ERROR|^Error|FLOW-FATAL|\[WARNING STA-[0-9]+\].* not found|does nothing'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(1) output folder, $(2) sources. The sources are copied first and built
# from the copy, which the equivalence check reads too, so that an edit made
# during a run cannot part the netlist from its reference. The copy's list
# of files keeps their order for the check.
define run_synthesis
	@rm -rf $(1)/stages $(1)/source $(1)/$(TOP).v
	@mkdir -p $(1)/source
	@cp --parents $(2) $(1)/source/
	@echo $(addprefix $(1)/source/,$(2)) > $(1)/source/files
	@echo "synthesis: $(1)"
	@start=$$(date +%s); \
	timeout $(TOOL_TIMEOUT) $(SYNTH_TOOL) tools/synth.tcl $(1) $(addprefix $(1)/source/,$(2)) > $(1)/synth.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/runtime_s; \
	if [ $$status -ne 0 ] || grep -E $(SYNTH_FATAL) $(1)/synth.log; then \
	    tail -n 20 $(1)/synth.log; rm -f $(1)/$(TOP).v; echo "synthesis failed, see $(1)/synth.log"; exit 1; \
	fi
	@grep -E 'FLOW-040|SEQ-011' $(1)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# $(1) stage name; the script is flow/$(1).tcl and writes $(BUILD)/$(1)/
define run_layout
	@rm -f $(BUILD)/$(1)/$(TOP).odb
	@mkdir -p $(BUILD)/$(1)
	@echo "layout: $(1)"
	@start=$$(date +%s); \
	timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit flow/$(1).tcl > $(BUILD)/$(1)/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(BUILD)/$(1)/runtime_s; \
	if [ $$status -ne 0 ] || grep -E $(LAYOUT_FATAL) $(BUILD)/$(1)/$(1).log; then \
	    tail -n 20 $(BUILD)/$(1)/$(1).log; rm -f $(BUILD)/$(1)/$(TOP).odb; \
	    echo "$(1) failed, see $(BUILD)/$(1)/$(1).log"; exit 1; \
	fi
endef

# $(1) script under flow/, $(2) log
define run_layout_script
	@timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit flow/$(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }
	@! grep -E $(LAYOUT_FATAL) $(2)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs one level down.
EQUIV_BUDGET ?= 1800
SCAN_OUT     := scan_out

# $(1) netlist under test, $(2) working folder
define run_equivalence
	@echo "equivalence: $(1) against the RTL"
	@set -e; mkdir -p $(2); dir=$$(cd $(2) && pwd -P); rm -rf $$dir/in; mkdir -p $$dir/in; \
	$(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port $(SCAN_OUT) \
	    --threads $(THREADS) -o $$dir/in/ref.v $$(cat $(BUILD)/synth/source/files) \
	    > $$dir/ref.log 2>&1 || { tail -n 20 $$dir/ref.log; exit 1; }; \
	$(PYTHON) flow/remove_ports.py $(1) $$dir/in/net.v $(TOP) $(SCAN_OUT); \
	cp -r $(BUILD)/synth/stages $$dir/in/stages; \
	tclsh tools/eqcheck_job.tcl $(EQUIV_BUDGET) $(THREADS) > $$dir/job.yaml; \
	cd $$dir; start=$$(date +%s); status=0; \
	timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > runtime_s; \
	grep -E 'Verdict' run.log || tail -n 20 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status, see $$dir/run.log"; exit 1; fi
endef
