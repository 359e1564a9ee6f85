# ----------------------------------------------------------------------------
# eco.mk -- revision 1.1 as an ECO on the release 1.0 layout
# ----------------------------------------------------------------------------

# The release 1.0 sources, scripts and database stay as they are. The change
# of revision 1.1 is a patch that is applied to a copy of the sources, and
# the ECO stages start from the 1.0 final database in $(BASE_BUILD).
ECO_BUILD  ?= build/eco
BASE_BUILD ?= build/flow
ECO_PATCH  := eco/revision_1v1.patch
ECO_SRC    := $(ECO_BUILD)/src
ECO_COPY   := rtl model tb design.json tests/test_model.py
ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL_1V0))

RTL_1V0    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SCAN_SWAP  := $(shell echo 'source flow/settings/scan.tcl; puts $$scan_swap' | tclsh)
ECO_COPIES := $(shell echo 'source flow/settings/eco.tcl; puts $$eco_copies' | tclsh)
ECO_CONE   := $(shell echo 'source flow/settings/eco.tcl; puts $$eco_max_cone_cells' | tclsh)

.PHONY: eco-src eco-synth eco-edits eco eco-patch

# ----------------------------------------------------------------------------
# Sources of revision 1.1
# ----------------------------------------------------------------------------

# The copy's design description names the copied files, so that the
# sign-off and the testbench read revision 1.1 from the repository root.
$(ECO_SRC)/inputs.sha: $(ECO_PATCH) FORCE
	@mkdir -p $(ECO_SRC)
	@$(PYTHON) flow/stamp.py $@ $(ECO_PATCH) $(foreach dir,$(ECO_COPY),$(shell git ls-files $(dir) 2>/dev/null || find $(dir) -type f))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	@rm -rf $(addprefix $(ECO_SRC)/,rtl model tb tests design.json)
	@cp -r --parents $(ECO_COPY) $(ECO_SRC)/
	@ln -sfn $(abspath tests/cases) $(ECO_SRC)/tests/cases
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH) || { echo "eco: $(ECO_PATCH) does not apply"; exit 1; }
	@$(PYTHON) flow/eco_design.py $(ECO_SRC)
	@echo "eco: sources of revision 1.1 in $(ECO_SRC)"

eco-src: $(ECO_SRC)/design.json

# Writes the patch from a work tree of this repository that holds the
# revision 1.1 sources, against this checkout's commit.
eco-patch:
	@test -n "$(ECO_FROM)" || { echo "eco-patch: give ECO_FROM, a work tree with the revision 1.1 sources"; exit 1; }
	@base=$$(git rev-parse HEAD); cd $(ECO_FROM) && git diff --no-color $$base -- $(ECO_COPY) > $(abspath $(ECO_PATCH)).new || true
	@test -s $(ECO_PATCH).new || { echo "eco-patch: no change in $(ECO_FROM)"; rm -f $(ECO_PATCH).new; exit 1; }
	@mv $(ECO_PATCH).new $(ECO_PATCH)
	@git apply --stat $(ECO_PATCH)

# ----------------------------------------------------------------------------
# Synthesis of revision 1.1 and the edits
# ----------------------------------------------------------------------------

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk flow/settings/kit.tcl $(SDC)
	$(call run_synthesis,$(ECO_BUILD)/synth,$(ECO_RTL))
	@$(PYTHON) flow/cell_counts.py $@ > $(ECO_BUILD)/synth/cell_counts.rpt

eco-synth: $(ECO_BUILD)/synth/$(TOP).v

$(ECO_BUILD)/edits/eco_edits.tcl: $(ECO_BUILD)/synth/$(TOP).v $(BASE_BUILD)/final/$(TOP).v flow/eco_diff.py \
                                  flow/settings/eco.tcl flow/settings/scan.tcl
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/eco_diff.py --start $(BASE_BUILD)/final/$(TOP).v --new $(ECO_BUILD)/synth/$(TOP).v \
	    $(addprefix --lef ,$(wordlist 2,99,$(KIT_LEFS))) --swap $(SCAN_SWAP) --copies $(ECO_COPIES) \
	    --max-cells $(ECO_CONE) -o $@ | tee $(dir $@)/eco_diff.log

eco-edits: $(ECO_BUILD)/edits/eco_edits.tcl

# ----------------------------------------------------------------------------
# ECO stages
# ----------------------------------------------------------------------------

# $(1) script under flow/, $(2) folder of its database. The stages take
# their settings from the same files as the 1.0 flow and from eco.tcl.
define eco_stage
	@rm -f $(ECO_BUILD)/$(2)/$(TOP).odb
	@mkdir -p $(ECO_BUILD)/$(2)
	@echo "eco: $(1)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(abspath $(ECO_BUILD)) timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit flow/$(1).tcl \
	    > $(ECO_BUILD)/$(2)/$(1).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(ECO_BUILD)/$(2)/runtime_s; \
	if [ $$status -ne 0 ] || grep -E $(LAYOUT_FATAL) $(ECO_BUILD)/$(2)/$(1).log; then \
	    tail -n 20 $(ECO_BUILD)/$(2)/$(1).log; rm -f $(ECO_BUILD)/$(2)/$(TOP).odb; \
	    echo "$(1) failed, see $(ECO_BUILD)/$(2)/$(1).log"; exit 1; \
	fi
endef

ECO_LATE := $(KIT) flow/late_common.tcl $(SDC) flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl

$(ECO_BUILD)/start/inputs.sha: $(BASE_BUILD)/final/$(TOP).odb FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(BASE_BUILD)/final/$(TOP).odb

$(ECO_BUILD)/start/$(TOP).odb: $(ECO_BUILD)/start/inputs.sha
	@cp $(BASE_BUILD)/final/$(TOP).odb $@

$(ECO_BUILD)/eco_edit/inputs.sha: $(ECO_BUILD)/start/$(TOP).odb $(ECO_BUILD)/edits/eco_edits.tcl flow/eco_edit.tcl \
                                  flow/settings/eco.tcl flow/settings/scan.tcl $(ECO_LATE) FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/eco_edit/$(TOP).odb: $(ECO_BUILD)/eco_edit/inputs.sha
	$(call eco_stage,eco_edit,eco_edit)

$(ECO_BUILD)/route_detail/inputs.sha: $(ECO_BUILD)/eco_edit/$(TOP).odb flow/eco_route.tcl $(ECO_LATE) FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/route_detail/$(TOP).odb: $(ECO_BUILD)/route_detail/inputs.sha
	$(call eco_stage,eco_route,route_detail)

$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/route_detail/$(TOP).odb flow/finish.tcl $(ECO_LATE) FORCE
	@mkdir -p $(dir $@)
	@$(PYTHON) flow/stamp.py $@ $(filter-out FORCE,$^)

$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/inputs.sha
	$(call eco_stage,finish,finish)
	@test -f $@ || { echo "finish wrote no $@"; exit 1; }

eco: $(ECO_BUILD)/final/$(TOP).odb
	@cat $(ECO_BUILD)/edits/eco_diff.log
	@grep -h '^eco:' $(ECO_BUILD)/eco_edit/eco_edit.log
	@cat $(ECO_BUILD)/route_detail/timing_summary.rpt

# The copy's RTL files, for the checks that read the RTL
.PHONY: eco-rtl-list
eco-rtl-list:
	@echo $(abspath $(ECO_RTL))
