# ----------------------------------------------------------------------------
# eco.mk -- revisions 1.1 and 1.2 as ECOs on the routed block
# ----------------------------------------------------------------------------

# The release 1.0 sources, scripts and database stay as they are. Each
# revision is a patch that is applied, after the patches of the revisions
# before it, to a copy of the sources. Revision 1.1 starts from the 1.0 final
# database in $(BASE_BUILD), revision 1.2 from the 1.1 final database.
ECO_BUILD  ?= build/eco
ECO2_BUILD ?= build/eco2
BASE_BUILD ?= build/flow
ECO_BUILDS := $(abspath $(ECO_BUILD) $(ECO2_BUILD))

ECO_PATCH  := eco/revision_1v1.patch
ECO2_PATCH := eco/revision_1v2.patch
ECO_COPY   := rtl model tb design.json tests/test_model.py

RTL_1V0    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SCAN_SWAP  := $(shell echo 'source flow/settings/scan.tcl; puts $$scan_swap' | tclsh)
eco_setting = $(shell echo 'source flow/settings/eco.tcl; puts $$$(1)' | tclsh)
ECO_COPIES := $(call eco_setting,eco_copies)
ECO_CONE   := $(call eco_setting,eco_max_cone_cells)
DONT_USE   := $(shell echo 'source flow/settings/kit.tcl; puts $$dont_use_cells' | tclsh)
ECO_LIBS   := $(SLOW_LIBS)
ECO_THREADS ?= 4

ECO_LATE := $(KIT) flow/late_common.tcl $(SDC) flow/settings/place.tcl flow/settings/cts.tcl flow/settings/route.tcl

# Comparison of the layout's netlist with the patched synthesis. Revision 1.1
# adds registers that take over loads of older ones; revision 1.2 changes
# existing logic.
ECO_DIFF_1V1 := --copies $(ECO_COPIES) --max-cells $(ECO_CONE)
ECO_DIFF_1V2 := --changed $(addprefix --lib ,$(ECO_LIBS)) --sat "$(ECO_SAT)" --threads $(ECO_THREADS) \
                --prefix $(call eco_setting,eco_logic_prefix) --max-cells $(call eco_setting,eco_logic_max_cells) \
                --inverter $(call eco_setting,eco_logic_inverter) --dont-use $(foreach cell,$(DONT_USE),'$(cell)') \
                --report $(ECO2_BUILD)/edits/eco_diff.rpt

# ----------------------------------------------------------------------------
# Sources of one revision
# ----------------------------------------------------------------------------

# $(1) target prefix, $(2) build folder, $(3) patches in order, $(4) revision.
# The copy's design description names the copied files, so that the
# sign-off and the testbench read the revision from the repository root.
define revision_source

.PHONY: $(1)-src $(1)-rtl-list

$(2)/src/inputs.sha: $(3) FORCE
	@mkdir -p $(2)/src
	@$$(PYTHON) flow/stamp.py $$@ $(3) $$(foreach dir,$$(ECO_COPY),$$(shell git ls-files $$(dir) 2>/dev/null || find $$(dir) -type f))

$(2)/src/design.json: $(2)/src/inputs.sha
	@rm -rf $$(addprefix $(2)/src/,rtl model tb tests design.json)
	@cp -r --parents $$(ECO_COPY) $(2)/src/
	@ln -sfn $$(abspath tests/cases) $(2)/src/tests/cases
	@for patch in $(3); do \
	    patch -s -p1 -d $(2)/src < $$$$patch || { echo "eco: $$$$patch does not apply"; exit 1; }; done
	@$$(PYTHON) flow/eco_design.py $(2)/src
	@echo "eco: sources of revision $(4) in $(2)/src"

$(1)-src: $(2)/src/design.json

$$(addprefix $(2)/src/,$$(RTL_1V0)): $(2)/src/design.json ;

# The copy's RTL files, for the checks that read the RTL
$(1)-rtl-list:
	@echo $$(abspath $$(addprefix $(2)/src/,$$(RTL_1V0)))
endef

# ----------------------------------------------------------------------------
# Rules of one revision
# ----------------------------------------------------------------------------

# $(1) target prefix, $(2) build folder, $(3) build folder of the database it
# starts from, $(4) patches in order, $(5) comparison options, $(6) revision
define eco_rules

$$(eval $$(call revision_source,$(1),$(2),$(4),$(6)))

.PHONY: $(1)-synth $(1)-edits $(1)

$(2)/synth/$$(TOP).v: $(2)/src/design.json tools/synth.tcl tools/tools.mk flow/settings/kit.tcl $$(SDC)
	$$(call run_synthesis,$(2)/synth,$$(addprefix $(2)/src/,$$(RTL_1V0)))
	@$$(PYTHON) flow/cell_counts.py $$@ > $(2)/synth/cell_counts.rpt

$(1)-synth: $(2)/synth/$$(TOP).v

$(2)/edits/eco_edits.tcl: $(2)/synth/$$(TOP).v $(3)/final/$$(TOP).v flow/eco_diff.py \
                          flow/settings/eco.tcl flow/settings/scan.tcl
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	@$$(PYTHON) flow/eco_diff.py --start $(3)/final/$$(TOP).v --new $(2)/synth/$$(TOP).v \
	    $$(addprefix --lef ,$$(wordlist 2,99,$$(KIT_LEFS))) --swap $$(SCAN_SWAP) $(5) \
	    -o $$@ | tee $$(dir $$@)/eco_diff.log
	@test -s $$@ || { echo "eco_diff wrote no edits, see $$(dir $$@)eco_diff.log"; exit 1; }

$(1)-edits: $(2)/edits/eco_edits.tcl

# ECO stages. They take their settings from the same files as the 1.0 flow
# and from eco.tcl.
$(2)/start/inputs.sha: $(3)/final/$$(TOP).odb FORCE
	@mkdir -p $$(dir $$@)
	@$$(PYTHON) flow/stamp.py $$@ $(3)/final/$$(TOP).odb

$(2)/start/$$(TOP).odb: $(2)/start/inputs.sha
	@cp $(3)/final/$$(TOP).odb $$@

$(2)/eco_edit/inputs.sha: $(2)/start/$$(TOP).odb $(2)/edits/eco_edits.tcl flow/eco_edit.tcl \
                          flow/settings/eco.tcl flow/settings/scan.tcl $$(ECO_LATE) FORCE
	@mkdir -p $$(dir $$@)
	@$$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)

$(2)/eco_edit/$$(TOP).odb: $(2)/eco_edit/inputs.sha
	$$(call eco_stage,$(2),eco_edit,eco_edit)

$(2)/route_detail/inputs.sha: $(2)/eco_edit/$$(TOP).odb flow/eco_route.tcl $$(ECO_LATE) FORCE
	@mkdir -p $$(dir $$@)
	@$$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)

$(2)/route_detail/$$(TOP).odb: $(2)/route_detail/inputs.sha
	$$(call eco_stage,$(2),eco_route,route_detail)

$(2)/final/inputs.sha: $(2)/route_detail/$$(TOP).odb flow/finish.tcl $$(ECO_LATE) FORCE
	@mkdir -p $$(dir $$@)
	@$$(PYTHON) flow/stamp.py $$@ $$(filter-out FORCE,$$^)

$(2)/final/$$(TOP).odb: $(2)/final/inputs.sha
	$$(call eco_stage,$(2),finish,finish)
	@test -f $$@ || { echo "finish wrote no $$@"; exit 1; }

$(1): $(2)/final/$$(TOP).odb
	@cat $(2)/edits/eco_diff.log
	@grep -h '^eco:' $(2)/eco_edit/eco_edit.log
	@cat $(2)/route_detail/timing_summary.rpt
endef

# $(1) build folder, $(2) script under flow/, $(3) folder of its database
define eco_stage
	@rm -f $(1)/$(3)/$(TOP).odb
	@mkdir -p $(1)/$(3)
	@echo "eco: $(2)"
	@start=$$(date +%s); \
	FLOW_BUILD=$(abspath $(1)) timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit flow/$(2).tcl \
	    > $(1)/$(3)/$(2).log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start ))" > $(1)/$(3)/runtime_s; \
	if [ $$status -ne 0 ] || grep -E $(LAYOUT_FATAL) $(1)/$(3)/$(2).log; then \
	    tail -n 20 $(1)/$(3)/$(2).log; rm -f $(1)/$(3)/$(TOP).odb; \
	    echo "$(2) failed, see $(1)/$(3)/$(2).log"; exit 1; \
	fi
endef

$(eval $(call eco_rules,eco,$(ECO_BUILD),$(BASE_BUILD),$(ECO_PATCH),$(ECO_DIFF_1V1),1.1))
$(eval $(call eco_rules,eco2,$(ECO2_BUILD),$(ECO_BUILD),$(ECO_PATCH) $(ECO2_PATCH),$(ECO_DIFF_1V2),1.2))
$(eval $(call revision_source,respin,$(RESPIN_BUILD),$(RESPIN_PATCHES),1.3))
$(eval $(call revision_source,respin4,$(RESPIN4_BUILD),$(RESPIN4_PATCHES),1.4))
$(eval $(call revision_source,respin5,$(RESPIN5_BUILD),$(RESPIN5_PATCHES),1.5))

# ----------------------------------------------------------------------------
# Patches
# ----------------------------------------------------------------------------

# Writes a revision's patch from a git work tree that holds its sources, as
# the difference from ECO_BASE (a commit of that tree holding the sources
# that the patch applies to) to the work tree. ECO_PATCH_OUT names the patch.
.PHONY: eco-patch
eco-patch:
	@test -n "$(ECO_FROM)" -a -n "$(ECO_BASE)" -a -n "$(ECO_PATCH_OUT)" || \
	    { echo "eco-patch: give ECO_FROM (a work tree), ECO_BASE (a commit in it) and ECO_PATCH_OUT"; exit 1; }
	@cd $(ECO_FROM) && git diff --no-color $(ECO_BASE) -- $(ECO_COPY) > $(abspath $(ECO_PATCH_OUT)).new || true
	@test -s $(ECO_PATCH_OUT).new || { echo "eco-patch: no change in $(ECO_FROM)"; rm -f $(ECO_PATCH_OUT).new; exit 1; }
	@mv $(ECO_PATCH_OUT).new $(ECO_PATCH_OUT)
	@git apply --stat $(ECO_PATCH_OUT)
