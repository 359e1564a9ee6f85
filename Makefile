# ----------------------------------------------------------------------------
# Makefile -- koheru_ptu implementation flow
# ----------------------------------------------------------------------------

TOP     := koheru_ptu
BUILD   ?= build/flow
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

# Revisions 1.3, 1.4 and 1.5 are respins from synthesis. The sources of each
# are a copy of the release sources with the revision patches applied in
# order, and their stages read the settings of flow/settings/revision_1v3
# after the release's. Revision 1.4 changes the function alone, so it keeps
# them. Revision 1.5 reads flow/settings/revision_1v5, which takes those of
# revision 1.3 and joins the clock gates' test enables to the scan enable
# leaves beside them.
RESPIN_BUILD    ?= build/v13
RESPIN_PATCHES  := eco/revision_1v1.patch eco/revision_1v2.patch eco/revision_1v3.patch
RESPIN4_BUILD   ?= build/v14
RESPIN4_PATCHES := $(RESPIN_PATCHES) eco/revision_1v4.patch
RESPIN5_BUILD   ?= build/v15
RESPIN5_PATCHES := $(RESPIN4_PATCHES) eco/revision_1v5.patch

ifneq ($(filter $(abspath $(BUILD)),$(abspath $(RESPIN_BUILD) $(RESPIN4_BUILD))),)
export FLOW_REVISION := revision_1v3
SOURCE_DIR := $(BUILD)/src/
REVISION_SETTINGS := $(wildcard flow/settings/revision_1v3/*.tcl)
else ifeq ($(abspath $(BUILD)),$(abspath $(RESPIN5_BUILD)))
export FLOW_REVISION := revision_1v5
SOURCE_DIR := $(BUILD)/src/
REVISION_SETTINGS := $(wildcard flow/settings/revision_1v3/*.tcl flow/settings/revision_1v5/*.tcl)
else
export FLOW_REVISION :=
SOURCE_DIR :=
REVISION_SETTINGS :=
endif
SYNTH_SOURCES     := $(addprefix $(SOURCE_DIR),$(RTL))

include tools/tools.mk
include checks/checks.mk
include checks/macro_drc.mk
include flow/eco.mk

.PHONY: ir-estimate
.PHONY: all ci synth outline outline-freeze floorplan pdn scan_swap place_global scan_stitch place_detail place ci-flow \
        cts route_global route_detail route final gds picture clock-report clock-report-selftest \
        equivalence equivalence-synth check-floorplan check-floorplan-selftest clean-flow FORCE

all: place

# Every CI step, counted; the README names this as the test command
ci:
	$(PYTHON) checks/ci.py

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# Each stage reruns when the content of one of its inputs changes. The stamp
# file is rewritten only then, so a rebuilt but identical input stops there.
KIT := flow/settings/kit.tcl flow/common.tcl $(REVISION_SETTINGS)
SDC := flow/sdc/koheru_ptu_func.sdc

SYNTH_INPUTS        := $(SOURCE_DIR)design.json $(SYNTH_SOURCES) tools/synth.tcl tools/tools.mk \
                       flow/settings/kit.tcl $(REVISION_SETTINGS) $(SDC)
FLOORPLAN_INPUTS    := $(BUILD)/synth/$(TOP).v flow/floorplan.tcl $(KIT) flow/settings/floorplan.tcl \
                       flow/settings/scan.tcl flow/outline.cfg $(SDC)
PDN_INPUTS          := $(BUILD)/floorplan/$(TOP).odb flow/pdn.tcl $(KIT) flow/settings/floorplan.tcl \
                       flow/settings/pdn.tcl
SCAN_SWAP_INPUTS    := $(BUILD)/pdn/$(TOP).odb flow/scan_swap.tcl $(KIT) flow/settings/scan.tcl
PLACE_GLOBAL_INPUTS := $(BUILD)/scan_swap/$(TOP).odb flow/place_global.tcl $(KIT) flow/settings/place.tcl $(SDC)
SCAN_STITCH_INPUTS  := $(BUILD)/place_global/$(TOP).odb flow/scan_stitch.tcl $(KIT) flow/settings/scan.tcl $(SDC)
PLACE_DETAIL_INPUTS := $(BUILD)/scan_stitch/$(TOP).odb flow/place_detail.tcl $(KIT) flow/settings/place.tcl \
                       flow/report_register_file.tcl $(SDC)
LATE                := $(KIT) flow/late_common.tcl $(SDC)
CTS_INPUTS          := $(BUILD)/place_detail/$(TOP).odb flow/cts.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl
ROUTE_GLOBAL_INPUTS := $(BUILD)/cts/$(TOP).odb flow/route_global.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl flow/settings/route.tcl
ROUTE_DETAIL_INPUTS := $(BUILD)/route_global/$(TOP).odb flow/route_detail.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl flow/settings/route.tcl
FINAL_INPUTS        := $(BUILD)/route_detail/$(TOP).odb flow/finish.tcl $(LATE) flow/settings/route.tcl

# The release 1.0 build rules stand unless BUILD names an ECO's folder, whose
# synthesis, routed and final databases come from the rules of flow/eco.mk.
ifeq ($(filter $(abspath $(BUILD)),$(ECO_BUILDS)),)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_INPUTS)

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha
	$(call run_synthesis,$(BUILD)/synth,$(SYNTH_SOURCES))
	@$(PYTHON) flow/cell_counts.py $@ > $(BUILD)/synth/cell_counts.rpt
	@tail -n 5 $(BUILD)/synth/cell_counts.rpt

synth: $(BUILD)/synth/$(TOP).v

# The outline is sized once from a synthesis and then kept in the repository.
# At RTL freeze it is sized again from the routed area (outline-freeze).
outline: $(BUILD)/synth/$(TOP).v
	$(call run_layout_script,size_outline.tcl,$(BUILD)/synth/size_outline.log)
	@cat flow/outline.cfg

outline-freeze: export OUTLINE_FROM = routed
outline-freeze:
	@test -f $(BUILD)/final/$(TOP).odb || { echo "no routed database in $(BUILD)/final"; exit 1; }
	$(call run_layout_script,size_outline.tcl,$(BUILD)/final/size_outline.log)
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

$(eval $(call layout_stage,cts,$(CTS_INPUTS)))
$(eval $(call layout_stage,route_global,$(ROUTE_GLOBAL_INPUTS)))
$(eval $(call layout_stage,route_detail,$(ROUTE_DETAIL_INPUTS)))

# The finishing script writes the final folder that sign-off reads. Its log
# stays in its own stage folder.
$(BUILD)/final/inputs.sha: $(FINAL_INPUTS) FORCE
	@$(PYTHON) flow/stamp.py $@ $(FINAL_INPUTS)

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha
	$(call run_layout,finish)
	@test -f $@ || { echo "finish wrote no $@"; exit 1; }

final: $(BUILD)/final/$(TOP).odb
	@cat $(BUILD)/final/check_placement.rpt 2>/dev/null; grep -h '^fill:' $(BUILD)/finish/finish.log

endif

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

route: route_detail
	@cat $(BUILD)/cts/timing_summary.rpt $(BUILD)/route_global/timing_summary.rpt \
	     $(BUILD)/route_detail/timing_summary.rpt
	@grep -h '^router violations\|^antennas' $(BUILD)/route_global/route_global.log \
	     $(BUILD)/route_detail/route_detail.log

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM_DIR   := $(shell echo 'source flow/settings/kit.tcl; puts $$platform_dir' | tclsh)
CELL_GDS       := $(foreach vt,R L SL,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_*.gds))

gds: $(BUILD)/final/$(TOP).gds

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds_merge.py
	@echo "gds: $@"
	@$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BUILD)/final/$(TOP).def --top $(TOP) \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(KIT_LEFS),--lef $(lef)) \
	    $(foreach gds,$(CELL_GDS),--gds $(gds)) -o $@ > $(BUILD)/final/gds.log 2>&1 || \
	    { tail -n 20 $(BUILD)/final/gds.log; rm -f $@; exit 1; }
	@tail -n 3 $(BUILD)/final/gds.log

picture: doc/layout.png

doc/layout.png: $(BUILD)/final/$(TOP).odb flow/layout_picture.tcl flow/png_comment.py
	@LAYOUT_DEF=$(BUILD)/final/$(TOP).def LAYOUT_PNG=$(BUILD)/final/layout.png LAYOUT_WIDTH=800 \
	    QT_QPA_PLATFORM=offscreen timeout 300 openroad -no_splash -no_init -threads 1 -exit -gui flow/layout_picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1 || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }
	@$(PYTHON) flow/png_comment.py $(BUILD)/final/layout.png $@ \
	    "generated by flow/layout_picture.tcl from $(BUILD)/final/$(TOP).def"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS         := $(BUILD)/views
VIEWS_SCRATCH ?= build/views-scratch
VIEWS_THREADS ?= 4
VIEWS_INPUTS  := $(BUILD)/final/$(TOP).odb flow/views.tcl flow/handoff_sdc.tcl $(LATE) flow/sdc/koheru_ptu_shift.sdc
VIEW_MODES    := func shift
VIEW_CORNERS  := ss tt ff
VIEW_NAMES    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner)))
VIEW_FILES    := $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).gds $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(name).sdc $(VIEWS)/$(name).lib)

.PHONY: views views-check views-check-selftest

# $(1) views of the session, $(2) part of flow/views.tcl, $(3) view written
# before it. Every timing model needs a session of its own, and the sessions
# run one after the other to keep within the thread count. The views are
# moved into place only once the log is clean.
define view_session
$(1): export VIEWS_PART    = $(2)
$(1): export VIEWS_SCRATCH = $(abspath $(VIEWS_SCRATCH))
$(1): export FLOW_THREADS  = $(VIEWS_THREADS)
$(1) &: $(VIEWS_INPUTS) | $(3)
	@rm -f $(1) $(addprefix $(VIEWS_SCRATCH)/,$(notdir $(1)))
	@mkdir -p $(VIEWS) $(VIEWS_SCRATCH)
	@echo "views: $(2)"
	$$(call run_layout_script,views.tcl,$(VIEWS_SCRATCH)/views_$(2).log)
	@grep -h '^views: .*\(negative hold\|scan_en at\)' $(VIEWS_SCRATCH)/views_$(2).log || true
	@$(foreach view,$(1),mv $(VIEWS_SCRATCH)/$(notdir $(view)) $(view) &&) true
endef

$(eval $(call view_session,$(VIEWS)/$(TOP).lef,abstract,))
$(eval $(call view_session,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_func_$(corner).sdc),sdc_func,$(VIEWS)/$(TOP).lef))
$(eval $(call view_session,$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).sdc),sdc_shift,$(VIEWS)/$(TOP)_func_ss.sdc))
$(eval $(call view_session,$(VIEWS)/$(TOP)_func_ss.lib,func_ss,$(VIEWS)/$(TOP)_shift_ss.sdc))
$(eval $(call view_session,$(VIEWS)/$(TOP)_func_tt.lib,func_tt,$(VIEWS)/$(TOP)_func_ss.lib))
$(eval $(call view_session,$(VIEWS)/$(TOP)_func_ff.lib,func_ff,$(VIEWS)/$(TOP)_func_tt.lib))
$(eval $(call view_session,$(VIEWS)/$(TOP)_shift_ss.lib,shift_ss,$(VIEWS)/$(TOP)_func_ff.lib))
$(eval $(call view_session,$(VIEWS)/$(TOP)_shift_tt.lib,shift_tt,$(VIEWS)/$(TOP)_shift_ss.lib))
$(eval $(call view_session,$(VIEWS)/$(TOP)_shift_ff.lib,shift_ff,$(VIEWS)/$(TOP)_shift_tt.lib))

# The stream is linked rather than copied where the file system allows.
$(VIEWS)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(VIEWS)
	@ln -f $< $@ 2>/dev/null || cp $< $@

# Files of an earlier set of views are removed, so that the folder holds
# exactly what is handed off.
views: $(VIEW_FILES)
	@rm -fv $(filter-out $(VIEW_FILES) $(VIEWS)/$(TOP).spef $(VIEWS)/$(TOP).v,$(wildcard $(VIEWS)/*))
	@ls -l $(VIEWS)

# The check reads the views back in a fresh session, and times the block and
# each model in sessions of its own. It builds nothing itself and fails on a
# missing file or result.
VIEWS_CHECK_LOG := $(VIEWS_SCRATCH)/check/views_check.log

# $(1) log, $(2) settings of the check. The sessions of the check keep their
# logs in a folder named after its own.
define run_views_check
	@mkdir -p $(dir $(1))
	@VIEWS_CHECK_DIR=$(abspath $(VIEWS)) VIEWS_CHECK_WORK=$(abspath $(basename $(1))) \
	    VIEWS_CHECK_DEF=$(abspath $(BUILD)/final/$(TOP).def) VIEWS_CHECK_PYTHON=$(KLAYOUT_PYTHON) \
	    FLOW_THREADS=$(VIEWS_THREADS) $(2) \
	    timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/views_check.tcl > $(1) 2>&1; \
	    echo $$? > $(1).status
endef

views-check:
	$(call run_views_check,$(VIEWS_CHECK_LOG),)
	@grep -E '^(PASS|FAIL)  ' $(VIEWS_CHECK_LOG) || tail -n 20 $(VIEWS_CHECK_LOG)
	@grep -q '^views-check: [1-9][0-9]* passed, 0 failed$$' $(VIEWS_CHECK_LOG) && \
	    [ "$$(cat $(VIEWS_CHECK_LOG).status)" = 0 ] || { echo "views-check: FAIL, see $(VIEWS_CHECK_LOG)"; exit 1; }
	@grep '^views-check:' $(VIEWS_CHECK_LOG)

# One bad input for each part of the check, made from the current views or
# taken from the kit, must fail that part. Each case times one scenario only.
VIEWS_SELFTEST     := $(VIEWS_SCRATCH)/selftest
VIEWS_SELFTEST_DIR := $(abspath $(VIEWS_SELFTEST))
VIEWS_SELFTEST_PIN := scan_out[3]
VIEWS_SELFTEST_GDS := $(firstword $(CELL_GDS))
VIEWS_SELFTEST_ONE := VIEWS_CHECK_SCENARIOS=func_ss

views-check-selftest:
	@for view in $(VIEW_FILES) $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).spef; do \
	    test -f $$view || { echo "views-check-selftest: FAIL, no $$view"; exit 1; }; done
	@test -f "$(VIEWS_SELFTEST_GDS)" || { echo "views-check-selftest: FAIL, no cell layout in the kit"; exit 1; }
	@mkdir -p $(VIEWS_SELFTEST)
	@awk -v pin='$(VIEWS_SELFTEST_PIN)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	    skip && $$1 == "END" && $$2 == pin { skip = 0 }' $(VIEWS)/$(TOP).lef > $(VIEWS_SELFTEST)/pin_removed.lef
	@sed '0,/^ BUFx2_ASAP7_75t_R /s// BUFx2_ASAP7_75t_X /' $(VIEWS)/$(TOP).v > $(VIEWS_SELFTEST)/cell_unknown.v
	@head -c 20000000 $(VIEWS)/$(TOP).spef > $(VIEWS_SELFTEST)/spef_cut.spef
	@grep -v 'get_ports m_fft_tready' $(VIEWS)/$(TOP)_func_ss.sdc > $(VIEWS_SELFTEST)/delay_removed.sdc
	@sed 's/^library ($(TOP)_func_ff)/library ($(TOP)_func_ss)/' $(VIEWS)/$(TOP)_func_ff.lib > $(VIEWS_SELFTEST)/ss_from_ff.lib
	@sed 's/-max \[expr {330 + $$clk_arrival}\] \[get_ports m_fft_tready\]/-max [expr {800 + $$clk_arrival}] [get_ports m_fft_tready]/' \
	    $(VIEWS)/$(TOP)_func_ss.sdc > $(VIEWS_SELFTEST)/budget_late.sdc
	@grep -q '800 + $$clk_arrival' $(VIEWS_SELFTEST)/budget_late.sdc || \
	    { echo "views-check-selftest: FAIL, the m_fft_tready budget was not found in the func SS constraints"; exit 1; }
	$(call run_views_check,$(VIEWS_SELFTEST)/pin_removed.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_LEF=$(VIEWS_SELFTEST_DIR)/pin_removed.lef)
	$(call run_views_check,$(VIEWS_SELFTEST)/stream_foreign.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_GDS=$(VIEWS_SELFTEST_GDS))
	$(call run_views_check,$(VIEWS_SELFTEST)/cell_unknown.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_NETLIST=$(VIEWS_SELFTEST_DIR)/cell_unknown.v)
	$(call run_views_check,$(VIEWS_SELFTEST)/spef_cut.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_SPEF=$(VIEWS_SELFTEST_DIR)/spef_cut.spef)
	$(call run_views_check,$(VIEWS_SELFTEST)/delay_removed.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_SDC_FUNC_SS=$(VIEWS_SELFTEST_DIR)/delay_removed.sdc)
	$(call run_views_check,$(VIEWS_SELFTEST)/ss_from_ff.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_LIB_FUNC_SS=$(VIEWS_SELFTEST_DIR)/ss_from_ff.lib)
	$(call run_views_check,$(VIEWS_SELFTEST)/budget_late.log,$(VIEWS_SELFTEST_ONE) \
	    VIEWS_CHECK_SDC_FUNC_SS=$(VIEWS_SELFTEST_DIR)/budget_late.sdc)
	@passed=0; failed=0; \
	for case in 'pin_removed FAIL  lef_pins: .*missing 1 \($(subst [,\[,$(subst ],\],$(VIEWS_SELFTEST_PIN)))\)' \
	            'stream_foreign FAIL  gds: ' \
	            'cell_unknown FAIL  netlist_func_ss: ' \
	            'spef_cut FAIL  spef_func_ss: ' \
	            'delay_removed FAIL  sdc_func_ss: ' \
	            'ss_from_ff FAIL  timing_func_ss: ' \
	            'budget_late FAIL  ports_func_ss: .*worst setup -'; do \
	    name=$${case%% *}; pattern=$${case#* }; \
	    if [ "$$(cat $(VIEWS_SELFTEST)/$$name.log.status)" != 0 ] && grep -q -E "^$$pattern" $(VIEWS_SELFTEST)/$$name.log; then \
	        echo "ok    $$name: $$(grep -E "^$$pattern" $(VIEWS_SELFTEST)/$$name.log | head -n 1 | cut -c 1-160)"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name: expected '$$pattern' and a failed check, see $(VIEWS_SELFTEST)/$$name.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "views-check-selftest: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# The offset that the parent may leave between the clk and aclk pins, timed
# from the hand-off views at SS and FF. The self-test points it at an empty
# folder, where it must fail.
CLOCK_PAIR_LOG := $(VIEWS_SCRATCH)/clock_pair

# $(1) corner, $(2) log, $(3) settings
define run_clock_pair
	@mkdir -p $(dir $(2))
	@CLOCK_PAIR_CORNER=$(1) $(3) timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/clock_pair.tcl > $(2) 2>&1; \
	    echo $$? > $(2).status
endef

.PHONY: clock-pair-report clock-pair-selftest
clock-pair-report:
	$(call run_clock_pair,ss,$(CLOCK_PAIR_LOG)_ss.log,)
	$(call run_clock_pair,ff,$(CLOCK_PAIR_LOG)_ff.log,)
	@for corner in ss ff; do \
	    log=$(CLOCK_PAIR_LOG)_$$corner.log; grep '^clock-pair:' $$log; \
	    grep -q "^clock-pair: $$corner d from" $$log && [ "$$(cat $$log.status)" = 0 ] || \
	        { echo "clock-pair-report: FAIL, see $$log"; exit 1; }; done

clock-pair-selftest:
	@mkdir -p $(CLOCK_PAIR_LOG)_empty
	$(call run_clock_pair,ff,$(CLOCK_PAIR_LOG)_selftest.log,CLOCK_PAIR_VIEWS=$(abspath $(CLOCK_PAIR_LOG)_empty))
	@if grep -q '^clock-pair: FAIL' $(CLOCK_PAIR_LOG)_selftest.log && [ "$$(cat $(CLOCK_PAIR_LOG)_selftest.log.status)" != 0 ]; then \
	    echo "clock-pair-selftest: PASS, the report fails without views"; \
	else echo "clock-pair-selftest: FAIL, the report ran without views"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The clock report reads the database after the tree and after routing,
# whichever exist, and fails if neither does. The limits are judged on the
# last stage built. An earlier stage, whose wires are estimated, is reported
# for information, and fails the target only if its report cannot be made.
CLOCK_STAGES := cts route_detail

clock-report:
	@found=0; failed=0; \
	judged=$$(for stage in $(CLOCK_STAGES); do test -f $(BUILD)/$$stage/$(TOP).odb && echo $$stage; done | tail -n 1); \
	for stage in $(CLOCK_STAGES); do \
	    test -f $(BUILD)/$$stage/$(TOP).odb || continue; found=$$((found + 1)); \
	    rm -f $(BUILD)/$$stage/clock_report.rpt; \
	    CLOCK_REPORT_STAGE=$$stage CLOCK_REPORT_OUT=$(BUILD)/$$stage/clock_report.rpt \
	        timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/clock_report.tcl \
	        > $(BUILD)/$$stage/clock_report.log 2>&1; status=$$?; \
	    if ! grep -q -E '^(all clock targets met|missed: [0-9]+)$$' $(BUILD)/$$stage/clock_report.rpt 2>/dev/null; then \
	        tail -n 5 $(BUILD)/$$stage/clock_report.log; failed=$$((failed + 1)); continue; \
	    fi; \
	    cat $(BUILD)/$$stage/clock_report.rpt; \
	    if [ $$stage = $$judged ]; then [ $$status -eq 0 ] || failed=$$((failed + 1)); \
	    else echo "($$stage reported for information, not judged)"; fi; \
	done; \
	[ $$found -gt 0 ] || { echo "clock-report: no clock tree database in $(BUILD)"; exit 1; }; \
	echo "clock-report: $$found stages, limits judged on $$judged, $$failed failed"; [ $$failed -eq 0 ]

# Limits below the measured values must make the report fail.
clock-report-selftest:
	@test -f $(BUILD)/cts/$(TOP).odb || { echo "clock-report-selftest: no $(BUILD)/cts/$(TOP).odb"; exit 1; }
	@mkdir -p $(BUILD)/clock_report_selftest
	@if CLOCK_REPORT_STAGE=cts CLOCK_REPORT_OUT=$(BUILD)/clock_report_selftest/clock_report.rpt \
	    CLOCK_REPORT_LIMITS=tests/cases/clock_report/limits_below.tcl \
	    timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/clock_report.tcl \
	    > $(BUILD)/clock_report_selftest/clock_report.log 2>&1; then \
	    echo "clock-report-selftest: FAIL, limits below the measured values passed"; exit 1; fi
	@grep -q 'FAIL' $(BUILD)/clock_report_selftest/clock_report.rpt || \
	    { echo "clock-report-selftest: FAIL, the report names no missed target"; exit 1; }
	@echo "clock-report-selftest: pass, $$(grep -c FAIL $(BUILD)/clock_report_selftest/clock_report.rpt) targets missed as expected"

# The CI flow's last netlist by default; EQUIV_STAGE=place_detail checks the
# placed one.
EQUIV_STAGE ?= scan_stitch

equivalence: $(BUILD)/$(EQUIV_STAGE)/$(TOP).odb $(BUILD)/synth/$(TOP).v
	$(call run_equivalence,$(BUILD)/$(EQUIV_STAGE)/$(TOP).v,$(BUILD)/equivalence)

# The synthesized netlist alone, before any layout stage
equivalence-synth: $(BUILD)/synth/$(TOP).v
	$(call run_equivalence,$<,$(BUILD)/equivalence_synth)

FLOORPLAN_DEF ?= $(BUILD)/scan_stitch/$(TOP).def

# Every stage writes its DEF beside its database.
$(BUILD)/%/$(TOP).def: $(BUILD)/%/$(TOP).odb ;

# FLOORPLAN_FLAGS=--routed judges a routed DEF, without its fill.
FLOORPLAN_FLAGS ?=

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) checks/floorplan_check.py --def $(FLOORPLAN_DEF) --settings flow/settings --outline flow/outline.cfg $(FLOORPLAN_FLAGS) \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef))

check-floorplan-selftest:
	$(PYTHON) checks/floorplan_check.py --selftest tests/cases/floorplan $(foreach lef,$(KIT_LEFS),--lef $(lef))

# Static drop under one uniform activity, for comparing two grids; the
# sign-off's figure comes from its own run on the workload.
ir-estimate: $(BUILD)/final/$(TOP).odb
	$(call run_layout_script,ir_estimate.tcl,$(BUILD)/ir_estimate.log)
	@grep -h 'Worstcase IR drop\|Percentage drop' $(BUILD)/ir_estimate.log

# Worst setup slack of each register-file port on the routed block at SS
register-file-report: $(BUILD)/route_detail/$(TOP).odb
	$(call run_layout_script,report_register_file_routed.tcl,$(BUILD)/route_detail/register_file_report.log)
	@head -n 5 $(BUILD)/route_detail/register_file_ports.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the block to GDS, then runs the sign-off command and the project's
# own checks. It runs outside CI; its failures are the next work.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 release-digest

# Revisions 1.1 and 1.2 are ECOs on the revision before them: the release 1.0
# database is rebuilt, the ECOs are applied in order, and the views, own
# checks and sign-off of the revision run on the last one's result.
# Revisions 1.3, 1.4 and 1.5 are respins from synthesis, which keep the
# revision 1.2 abstract.
ECO_MAKE     := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD)
ECO2_MAKE    := $(MAKE) --no-print-directory BUILD=$(ECO2_BUILD) BASE_BUILD=$(BUILD)
RESPIN_MAKE  := $(MAKE) --no-print-directory BUILD=$(RESPIN_BUILD)
RESPIN4_MAKE := $(MAKE) --no-print-directory BUILD=$(RESPIN4_BUILD)
RESPIN5_MAKE := $(MAKE) --no-print-directory BUILD=$(RESPIN5_BUILD)

signoff: signoff-1.5

# $(1) make command of the revision's build, $(2) its final target, $(3) its
# build folder, $(4) sign-off configuration, $(5) the configuration's
# variables, $(6) the scan chain report, $(7) the prefix of its RTL list
define revision_signoff
	$(1) $(2) gds picture views clock-report register-file-report
	@status=0; \
	$(1) own-checks CHAIN_REPORT=$(6) FOUR_STATE_RTL="$$($(1) -s $(7)-rtl-list)" || status=1; \
	$(1) check-floorplan FLOORPLAN_DEF=$(3)/final/$(TOP).def FLOORPLAN_FLAGS=--routed views-check || status=1; \
	signoff run $(4) $(5) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
endef

signoff-1.5:
	$(MAKE) --no-print-directory final release-digest
	$(ECO_MAKE) eco
	$(ECO2_MAKE) eco2
	$(call revision_signoff,$(RESPIN5_MAKE),final,$(RESPIN5_BUILD),signoff/koheru_ptu_1v5.toml,-D respin=$(RESPIN5_BUILD) -D base=$(ECO2_BUILD),$(RESPIN5_BUILD)/scan_stitch/scan_chains.rpt,respin5)

signoff-1.4:
	$(MAKE) --no-print-directory final release-digest
	$(ECO_MAKE) eco
	$(ECO2_MAKE) eco2
	$(call revision_signoff,$(RESPIN4_MAKE),final,$(RESPIN4_BUILD),signoff/koheru_ptu_1v4.toml,-D respin=$(RESPIN4_BUILD) -D base=$(ECO2_BUILD),$(RESPIN4_BUILD)/scan_stitch/scan_chains.rpt,respin4)

signoff-1.3:
	$(MAKE) --no-print-directory final release-digest
	$(ECO_MAKE) eco
	$(ECO2_MAKE) eco2
	$(call revision_signoff,$(RESPIN_MAKE),final,$(RESPIN_BUILD),signoff/koheru_ptu_1v3.toml,-D respin=$(RESPIN_BUILD) -D base=$(ECO2_BUILD),$(RESPIN_BUILD)/scan_stitch/scan_chains.rpt,respin)

signoff-1.2:
	$(MAKE) --no-print-directory final gds
	$(ECO_MAKE) eco gds
	$(call revision_signoff,$(ECO2_MAKE),eco2,$(ECO2_BUILD),signoff/koheru_ptu_1v2.toml,-D eco=$(ECO2_BUILD) -D base=$(ECO_BUILD),$(ECO2_BUILD)/eco_edit/scan_chains.rpt,eco2)

signoff-1.1:
	$(MAKE) --no-print-directory final gds
	$(call revision_signoff,$(ECO_MAKE),eco,$(ECO_BUILD),signoff/koheru_ptu_1v1.toml,-D eco=$(ECO_BUILD) -D base=$(BUILD),$(ECO_BUILD)/eco_edit/scan_chains.rpt,eco)

# The rebuilt release 1.0 layout against the digest of its DEF in run rel12
release-digest: $(BUILD)/final/$(TOP).odb
	@sed 's|  build/flow/|  $(BUILD)/|' flow/release_1v0_def.sha256 | sha256sum --check - || \
	    { echo "release-digest: FAIL, the rebuilt release 1.0 DEF differs from run rel12's"; exit 1; }

# Release 1.0 on its own configuration, from the 1.0 build
signoff-1.0: gds views clock-report register-file-report
	@status=0; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan views-check || status=1; \
	signoff run signoff/koheru_ptu.toml -D flow=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/place_global \
	       $(BUILD)/scan_stitch $(BUILD)/place_detail $(BUILD)/equivalence $(BUILD)/cts $(BUILD)/route_global \
	       $(BUILD)/route_detail $(BUILD)/finish $(BUILD)/final $(BUILD)/clock_report_selftest

FORCE:
