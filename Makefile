# ----------------------------------------------------------------------------
# Makefile -- koheru_ptu implementation flow
# ----------------------------------------------------------------------------

TOP     := koheru_ptu
BUILD   := build/flow
THREADS ?= 8
PYTHON  ?= python3

export FLOW_BUILD   := $(abspath $(BUILD))
export FLOW_THREADS := $(THREADS)

RTL       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SLOW_LIBS := $(shell echo 'source flow/settings/kit.tcl; puts $$slow_libs' | tclsh)
KIT_LEFS  := $(shell echo 'source flow/settings/kit.tcl; puts [list $$tech_lef {*}$$cell_lefs $$macro_lef]' | tclsh)

ifeq ($(strip $(SLOW_LIBS)),)
$(error the kit settings in flow/settings/kit.tcl name no Liberty file)
endif

include tools/tools.mk
include checks/checks.mk

.PHONY: all ci synth outline floorplan pdn scan_swap place_global scan_stitch place_detail place ci-flow \
        equivalence check-floorplan check-floorplan-selftest clean-flow FORCE

all: place

# Every CI step, counted; the README names this as the test command
ci:
	$(PYTHON) checks/ci.py

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage reruns when the content of one of its inputs changes. The stamp
# file is rewritten only then, so a rebuilt but identical input stops there.
KIT := flow/settings/kit.tcl flow/common.tcl
SDC := flow/sdc/koheru_ptu_func.sdc

SYNTH_INPUTS        := design.json $(RTL) tools/synth.tcl tools/tools.mk flow/settings/kit.tcl $(SDC)
FLOORPLAN_INPUTS    := $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(KIT) flow/settings/floorplan.tcl \
                       flow/settings/scan.tcl flow/outline.cfg $(SDC)
PDN_INPUTS          := $(BUILD)/floorplan/$(TOP).odb flow/pdn.tcl $(KIT) flow/settings/floorplan.tcl \
                       flow/settings/pdn.tcl
SCAN_SWAP_INPUTS    := $(BUILD)/pdn/$(TOP).odb flow/scan_swap.tcl $(KIT) flow/settings/scan.tcl
PLACE_GLOBAL_INPUTS := $(BUILD)/scan_swap/$(TOP).odb flow/place_global.tcl $(KIT) flow/settings/place.tcl $(SDC)
SCAN_STITCH_INPUTS  := $(BUILD)/place_global/$(TOP).odb flow/scan_stitch.tcl $(KIT) flow/settings/scan.tcl $(SDC)
PLACE_DETAIL_INPUTS := $(BUILD)/scan_stitch/$(TOP).odb flow/place_detail.tcl $(KIT) flow/settings/place.tcl \
                       flow/report_register_file.tcl $(SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_INPUTS)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run_synthesis,$(BUILD)/synth,$(RTL))
	@$(PYTHON) flow/cell_counts.py $@ > $(BUILD)/synth/cell_counts.rpt
	@tail -n 5 $(BUILD)/synth/cell_counts.rpt

synth: $(BUILD)/synth/$(TOP).v

# The outline is sized once from a synthesis and then kept in the repository.
outline: $(BUILD)/synth/$(TOP).v
	$(call run_layout_script,size_outline.tcl,$(BUILD)/synth/size_outline.log)
	@cat flow/outline.cfg

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

define layout_stage
$(BUILD)/$(1)/inputs.sha: $(2) FORCE
	@$(PYTHON) flow/stamp.py $$@ $(2)

$(BUILD)/$(1)/$(TOP).odb: $(BUILD)/$(1)/inputs.sha
	$$(call run_layout,$(1))

$(1): $(BUILD)/$(1)/$(TOP).odb
endef

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stage,pdn,$(PDN_INPUTS)))
$(eval $(call layout_stage,scan_swap,$(SCAN_SWAP_INPUTS)))
$(eval $(call layout_stage,place_global,$(PLACE_GLOBAL_INPUTS)))
$(eval $(call layout_stage,scan_stitch,$(SCAN_STITCH_INPUTS)))
$(eval $(call layout_stage,place_detail,$(PLACE_DETAIL_INPUTS)))

# The CI flow ends once the chains are stitched on the global placement, so
# that its netlist is complete for the equivalence check, and reads the shift
# mode constraints on that netlist.
ci-flow: scan_stitch
	$(call run_layout_script,check_shift.tcl,$(BUILD)/scan_stitch/check_shift.log)
	@$(PYTHON) flow/cell_counts.py $(BUILD)/scan_stitch/$(TOP).v > $(BUILD)/scan_stitch/cell_counts.rpt
	@grep -h '^worst slack\|^tns\|^failing' $(BUILD)/place_global/place_global.log

place: place_detail
	@$(PYTHON) flow/cell_counts.py $(BUILD)/place_detail/$(TOP).v > $(BUILD)/place_detail/cell_counts.rpt
	@grep -h '^worst slack\|^tns\|^failing' $(BUILD)/place_detail/place_detail.log
	@head -n 5 $(BUILD)/place_detail/register_file_ports.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The CI flow's last netlist by default; EQUIV_STAGE=place_detail checks the
# placed one.
EQUIV_STAGE ?= scan_stitch

equivalence: $(BUILD)/$(EQUIV_STAGE)/$(TOP).odb $(BUILD)/synth/$(TOP).v
	$(call run_equivalence,$(BUILD)/$(EQUIV_STAGE)/$(TOP).v,$(BUILD)/equivalence)

FLOORPLAN_DEF ?= $(BUILD)/scan_stitch/$(TOP).def

# Every stage writes its DEF beside its database.
$(BUILD)/%/$(TOP).def: $(BUILD)/%/$(TOP).odb ;

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) checks/floorplan_check.py --def $(FLOORPLAN_DEF) --settings flow/settings --outline flow/outline.cfg \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef))

check-floorplan-selftest:
	$(PYTHON) checks/floorplan_check.py --selftest tests/cases/floorplan $(foreach lef,$(KIT_LEFS),--lef $(lef))

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/place_global \
	       $(BUILD)/scan_stitch $(BUILD)/place_detail $(BUILD)/equivalence

FORCE:
