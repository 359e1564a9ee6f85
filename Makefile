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

include tools/tools.mk
include checks/checks.mk
include checks/macro_drc.mk

.PHONY: all ci synth outline outline-freeze floorplan pdn scan_swap place_global scan_stitch place_detail place ci-flow \
        cts route_global route_detail route final gds picture clock-report clock-report-selftest \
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
LATE                := $(KIT) flow/late_common.tcl $(SDC)
CTS_INPUTS          := $(BUILD)/place_detail/$(TOP).odb flow/cts.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl
ROUTE_GLOBAL_INPUTS := $(BUILD)/cts/$(TOP).odb flow/route_global.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl flow/settings/route.tcl
ROUTE_DETAIL_INPUTS := $(BUILD)/route_global/$(TOP).odb flow/route_detail.tcl $(LATE) flow/settings/place.tcl \
                       flow/settings/cts.tcl flow/settings/route.tcl
FINAL_INPUTS        := $(BUILD)/route_detail/$(TOP).odb flow/finish.tcl $(LATE) flow/settings/route.tcl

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
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_splash -no_init -exit -gui flow/layout_picture.tcl \
	    > $(BUILD)/final/picture.log 2>&1 || { tail -n 20 $(BUILD)/final/picture.log; exit 1; }
	@$(PYTHON) flow/png_comment.py $(BUILD)/final/layout.png $@ \
	    "generated by flow/layout_picture.tcl from $(BUILD)/final/$(TOP).def"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS         := $(BUILD)/views
VIEWS_SCRATCH ?= build/views-scratch
VIEWS_THREADS ?= 4
VIEWS_INPUTS  := $(BUILD)/final/$(TOP).odb flow/views.tcl $(LATE) flow/sdc/koheru_ptu_shift.sdc
VIEW_FILES    := $(VIEWS)/$(TOP).lef $(foreach corner,ss tt ff,$(VIEWS)/$(TOP)_$(corner).lib)

.PHONY: views views-check views-check-selftest

# $(1) view, $(2) part of flow/views.tcl, $(3) view written before it. Every
# timing model needs a session of its own, and the sessions run one after the
# other to keep within the thread count. A view is moved into place only once
# its log is clean.
define view_session
$(1): export VIEWS_PART    = $(2)
$(1): export VIEWS_SCRATCH = $(abspath $(VIEWS_SCRATCH))
$(1): export FLOW_THREADS  = $(VIEWS_THREADS)
$(1): $(VIEWS_INPUTS) | $(3)
	@rm -f $$@ $(VIEWS_SCRATCH)/$$(notdir $$@)
	@mkdir -p $(VIEWS) $(VIEWS_SCRATCH)
	@echo "views: $(2)"
	$$(call run_layout_script,views.tcl,$(VIEWS_SCRATCH)/views_$(2).log)
	@mv $(VIEWS_SCRATCH)/$$(notdir $$@) $$@
endef

$(eval $(call view_session,$(VIEWS)/$(TOP).lef,abstract,))
$(eval $(call view_session,$(VIEWS)/$(TOP)_ss.lib,ss,$(VIEWS)/$(TOP).lef))
$(eval $(call view_session,$(VIEWS)/$(TOP)_tt.lib,tt,$(VIEWS)/$(TOP)_ss.lib))
$(eval $(call view_session,$(VIEWS)/$(TOP)_ff.lib,ff,$(VIEWS)/$(TOP)_tt.lib))

views: $(VIEW_FILES)
	@ls -l $(VIEWS)

# The check reads the views back in a fresh session and fails on a missing
# file or result, so it builds nothing itself.
VIEWS_CHECK_LOG := $(VIEWS_SCRATCH)/check/views_check.log

# $(1) log, $(2) settings of the check
define run_views_check
	@mkdir -p $(dir $(1))
	@VIEWS_CHECK_DIR=$(abspath $(VIEWS)) VIEWS_CHECK_WORK=$(abspath $(dir $(1))) $(2) \
	    timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/views_check.tcl > $(1) 2>&1; \
	    echo $$? > $(1).status
endef

views-check:
	$(call run_views_check,$(VIEWS_CHECK_LOG),)
	@grep -E '^(PASS|FAIL)  ' $(VIEWS_CHECK_LOG) || tail -n 20 $(VIEWS_CHECK_LOG)
	@grep -q '^views-check: [1-9][0-9]* passed, 0 failed$$' $(VIEWS_CHECK_LOG) && \
	    [ "$$(cat $(VIEWS_CHECK_LOG).status)" = 0 ] || { echo "views-check: FAIL, see $(VIEWS_CHECK_LOG)"; exit 1; }
	@grep '^views-check:' $(VIEWS_CHECK_LOG)

# A LEF without one pin and an SS model written from the FF one, both made
# from the current views, must each fail the check on their own cause.
VIEWS_SELFTEST     := $(VIEWS_SCRATCH)/selftest
VIEWS_SELFTEST_PIN := scan_out[3]

views-check-selftest:
	@test -f $(VIEWS)/$(TOP).lef && test -f $(VIEWS)/$(TOP)_ff.lib || \
	    { echo "views-check-selftest: FAIL, no views in $(VIEWS)"; exit 1; }
	@mkdir -p $(VIEWS_SELFTEST)
	@awk -v pin='$(VIEWS_SELFTEST_PIN)' '$$1 == "PIN" && $$2 == pin { skip = 1 } !skip { print } \
	    skip && $$1 == "END" && $$2 == pin { skip = 0 }' $(VIEWS)/$(TOP).lef > $(VIEWS_SELFTEST)/pin_removed.lef
	@sed 's/^library ($(TOP)_ff)/library ($(TOP)_ss)/' $(VIEWS)/$(TOP)_ff.lib > $(VIEWS_SELFTEST)/ss_from_ff.lib
	$(call run_views_check,$(VIEWS_SELFTEST)/pin_removed.log,VIEWS_CHECK_LEF=$(abspath $(VIEWS_SELFTEST))/pin_removed.lef)
	$(call run_views_check,$(VIEWS_SELFTEST)/ss_from_ff.log,VIEWS_CHECK_SS=$(abspath $(VIEWS_SELFTEST))/ss_from_ff.lib)
	@passed=0; failed=0; \
	for case in 'pin_removed FAIL  lef_pins: .*missing 1 \($(subst [,\[,$(subst ],\],$(VIEWS_SELFTEST_PIN)))\)' \
	            'ss_from_ff FAIL  clock_to_output: '; do \
	    name=$${case%% *}; pattern=$${case#* }; \
	    if [ "$$(cat $(VIEWS_SELFTEST)/$$name.log.status)" != 0 ] && grep -q -E "^$$pattern" $(VIEWS_SELFTEST)/$$name.log; then \
	        echo "ok    $$name: $$(grep -E "^$$pattern" $(VIEWS_SELFTEST)/$$name.log)"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name: expected '$$pattern' and a failed check, see $(VIEWS_SELFTEST)/$$name.log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "views-check-selftest: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The clock report reads the database after the tree and after routing,
# whichever exist, and fails if neither does.
CLOCK_STAGES := cts route_detail

clock-report:
	@found=0; failed=0; \
	for stage in $(CLOCK_STAGES); do \
	    test -f $(BUILD)/$$stage/$(TOP).odb || continue; found=$$((found + 1)); \
	    CLOCK_REPORT_STAGE=$$stage CLOCK_REPORT_OUT=$(BUILD)/$$stage/clock_report.rpt \
	        timeout $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit checks/clock_report.tcl \
	        > $(BUILD)/$$stage/clock_report.log 2>&1 || failed=$$((failed + 1)); \
	    cat $(BUILD)/$$stage/clock_report.rpt 2>/dev/null || { tail -n 5 $(BUILD)/$$stage/clock_report.log; failed=$$((failed + 1)); }; \
	done; \
	[ $$found -gt 0 ] || { echo "clock-report: no clock tree database in $(BUILD)"; exit 1; }; \
	echo "clock-report: $$found stages, $$failed failed"; [ $$failed -eq 0 ]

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

FLOORPLAN_DEF ?= $(BUILD)/scan_stitch/$(TOP).def

# Every stage writes its DEF beside its database.
$(BUILD)/%/$(TOP).def: $(BUILD)/%/$(TOP).odb ;

check-floorplan: $(FLOORPLAN_DEF)
	$(PYTHON) checks/floorplan_check.py --def $(FLOORPLAN_DEF) --settings flow/settings --outline flow/outline.cfg \
	    $(foreach lef,$(KIT_LEFS),--lef $(lef))

check-floorplan-selftest:
	$(PYTHON) checks/floorplan_check.py --selftest tests/cases/floorplan $(foreach lef,$(KIT_LEFS),--lef $(lef))

# Worst setup slack of each register-file port on the routed block at SS
register-file-report: $(BUILD)/route_detail/$(TOP).odb
	$(call run_layout_script,report_register_file_routed.tcl,$(BUILD)/route_detail/register_file_report.log)
	@head -n 5 $(BUILD)/route_detail/register_file_ports.rpt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the block to GDS, then runs the sign-off command and the project's
# own checks. It runs outside CI; its failures are the next work.
SIGNOFF_JOBS ?= 4

.PHONY: signoff
signoff: gds picture views clock-report register-file-report
	@status=0; \
	$(MAKE) own-checks || status=1; \
	signoff run signoff/koheru_ptu.toml -D flow=$(BUILD) -j $(SIGNOFF_JOBS) || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/scan_swap $(BUILD)/place_global \
	       $(BUILD)/scan_stitch $(BUILD)/place_detail $(BUILD)/equivalence $(BUILD)/cts $(BUILD)/route_global \
	       $(BUILD)/route_detail $(BUILD)/finish $(BUILD)/final $(BUILD)/clock_report_selftest

FORCE:
