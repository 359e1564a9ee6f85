# ----------------------------------------------------------------------------
# checks.mk -- scan shift, four-state, Farrow, Vt share and utilization checks
# ----------------------------------------------------------------------------

include tools/sim.mk

# The checks run one another through the top-level makefile.
SUBMAKE_FLAGS := --no-print-directory -f $(firstword $(MAKEFILE_LIST))

CHECKS      := build/checks
CHECK_CASES := tests/cases/checks

# The latest of these stages that has been built, which every summary line
# names. No target here builds a stage of the flow.
CHECK_STAGES  := final place_detail scan_stitch
CHECK_STAGE   ?= $(firstword $(foreach stage,$(CHECK_STAGES),$(if $(wildcard $(BUILD)/$(stage)/$(TOP).def),$(stage))) \
                             place_detail)
CHECK_NETLIST ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).v
CHECK_DEF     ?= $(BUILD)/$(CHECK_STAGE)/$(TOP).def

.PHONY: own-checks checks-selftest scan-shift four-state farrow-carry vt-share utilization

own-checks:
	@failed=0; \
	for check in scan-shift four-state vt-share utilization macro-drc; do \
	    $(MAKE) $(SUBMAKE_FLAGS) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own-checks: $$((5 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

CHAIN_REPORT   ?= $(BUILD)/scan_stitch/scan_chains.rpt
SCAN_CHAINS    := $(shell echo 'source flow/settings/scan.tcl; puts $$scan_chain_count' | tclsh)
SCAN_SHIFT_DIR ?= $(CHECKS)/scan_shift
CELL_MODELS    := $(CHECKS)/models/cells.v
GATE_MODELS    := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram7_2048x39.v

$(CELL_MODELS): flow/settings/kit.tcl tools/sim.mk
	$(call write_cell_models,$(SLOW_LIBS),$@)

# The layout sizes clock gates, and the cell models leave them out, so every
# other gate cell of the netlist takes the testbench's gate model under its
# own name.
scan-shift:
	@rm -rf $(SCAN_SHIFT_DIR) && mkdir -p $(SCAN_SHIFT_DIR)
	@$(MAKE) $(SUBMAKE_FLAGS) $(CELL_MODELS) > $(SCAN_SHIFT_DIR)/models.log 2>&1 || \
	    { tail -n 5 $(SCAN_SHIFT_DIR)/models.log; echo "CHECK scan-shift FAIL no cell models"; exit 1; }
	@test -f $(CHECK_NETLIST) || { echo "CHECK scan-shift FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@$(PYTHON) checks/scan_shift.py map --report $(CHAIN_REPORT) --chains $(SCAN_CHAINS) \
	    -o $(SCAN_SHIFT_DIR)/chain_map.hex
	@grep -o '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' $(CHECK_NETLIST) | sort -u | grep -v '^ *ICGx1_ASAP7_75t_R $$' | \
	    while read cell; do sed "s/ICGx1_ASAP7_75t_R/$$cell/" tb/models/ICGx1_ASAP7_75t_R.v; done \
	    > $(SCAN_SHIFT_DIR)/clock_gates.v
	@printf '%s\n' $(abspath $(CELL_MODELS) $(GATE_MODELS) $(SCAN_SHIFT_DIR)/clock_gates.v $(CHECK_NETLIST) \
	    tests/scan_shift_tb.sv) > $(SCAN_SHIFT_DIR)/files.f
	$(call run_simulation,$(SCAN_SHIFT_DIR)/files.f,scan_shift_tb,+chain_map=$(abspath $(SCAN_SHIFT_DIR))/chain_map.hex,$(SCAN_SHIFT_DIR))
	@$(PYTHON) checks/scan_shift.py verdict --log $(SCAN_SHIFT_DIR)/sim.log --status $(SCAN_SHIFT_DIR)/sim.status \
	    --chains $(SCAN_CHAINS) --label $(CHECK_NETLIST) --seconds $$(cat $(SCAN_SHIFT_DIR)/sim.time)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

FOUR_STATE_DIR ?= $(CHECKS)/four_state
FOUR_STATE_RTL ?= $(RTL)

four-state:
	@rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	@printf '%s\n' $(abspath $(FOUR_STATE_RTL) $(GATE_MODELS) checks/four_state.sv) > $(FOUR_STATE_DIR)/files.f
	$(call run_simulation,$(FOUR_STATE_DIR)/files.f,four_state_tb,,$(FOUR_STATE_DIR))
	@$(PYTHON) checks/four_state.py verdict --log $(FOUR_STATE_DIR)/sim.log --status $(FOUR_STATE_DIR)/sim.status \
	    --label $(dir $(firstword $(FOUR_STATE_RTL))) --seconds $$(cat $(FOUR_STATE_DIR)/sim.time)

# ----------------------------------------------------------------------------
# Farrow rounding carry
# ----------------------------------------------------------------------------

FARROW_CARRY_DIR  ?= $(CHECKS)/farrow_carry
FARROW_CARRY_RTL  ?= $(RESPIN5_BUILD)/src/rtl
FARROW_CARRY_CASE := tests/cases/farrow_carry
FARROW_CARRY_DATA := pairs.hex outputs.hex

# The vectors are made again from the model first, and must equal those of
# the case. The verdict needs the simulator's exit 0 and its one PASS line.
farrow-carry:
	@rm -rf $(FARROW_CARRY_DIR) && mkdir -p $(FARROW_CARRY_DIR)
	@test -f $(FARROW_CARRY_RTL)/ptu_farrow.sv || \
	    { echo "CHECK farrow-carry FAIL no $(FARROW_CARRY_RTL)/ptu_farrow.sv (make respin5-src)"; exit 1; }
	@$(PYTHON) tests/gen_farrow_carry.py --out $(FARROW_CARRY_DIR)/vectors > $(FARROW_CARRY_DIR)/vectors.log 2>&1 || \
	    { tail -n 5 $(FARROW_CARRY_DIR)/vectors.log; echo "CHECK farrow-carry FAIL no vectors from the model"; exit 1; }
	@for data in $(FARROW_CARRY_DATA); do \
	    cmp -s $(FARROW_CARRY_DIR)/vectors/$$data $(FARROW_CARRY_CASE)/$$data || \
	        { echo "CHECK farrow-carry FAIL $(FARROW_CARRY_CASE)/$$data differs from the model"; exit 1; }; \
	done
	@printf '%s\n' $(abspath $(FARROW_CARRY_RTL)/ptu_farrow.sv tests/farrow_carry_tb.sv) > $(FARROW_CARRY_DIR)/files.f
	$(call run_simulation,$(FARROW_CARRY_DIR)/files.f,farrow_carry_tb,+vectors=$(abspath $(FARROW_CARRY_CASE)),$(FARROW_CARRY_DIR))
	@cd $(FARROW_CARRY_DIR); where="$(FARROW_CARRY_RTL), $$(cat sim.time 2>/dev/null || echo ?) s"; \
	if [ ! -s sim.log ]; then echo "CHECK farrow-carry FAIL no simulation log ($$where)"; exit 1; fi; \
	status=$$(cat sim.status 2>/dev/null || echo none); \
	passes=$$(grep -c -E '^FARROW-CARRY PASS [1-9][0-9]* vectors$$' sim.log); \
	failure=$$(grep -m 1 '^FARROW-CARRY FAIL' sim.log); \
	if [ "$$status" = 0 ] && [ "$$passes" = 1 ] && [ -z "$$failure" ]; then \
	    echo "CHECK farrow-carry PASS $$(grep -E '^FARROW-CARRY PASS' sim.log | cut -d ' ' -f 3-) ($$where)"; \
	else \
	    grep '^output ' sim.log | head -n 8; \
	    echo "CHECK farrow-carry FAIL $${failure#FARROW-CARRY FAIL }$${failure:+, }simulator exit $$status, $$passes PASS lines ($$where)"; \
	    exit 1; \
	fi

# ----------------------------------------------------------------------------
# Vt share and utilization
# ----------------------------------------------------------------------------

VT_SHARE_INPUT  ?= $(CHECK_DEF)
UTILIZATION_DEF ?= $(CHECK_DEF)

vt-share:
	@$(PYTHON) checks/vt_share.py $(VT_SHARE_INPUT)

utilization:
	@$(PYTHON) checks/utilization.py --def $(UTILIZATION_DEF) --settings flow/settings/floorplan.tcl \
	    $(addprefix --lef ,$(KIT_LEFS))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

SELFTEST_DIR   := $(CHECKS)/selftest
SELFTEST_CHAIN := 5

# $(1) check, $(2) pattern its summary line must match after the name,
# $(3) variables of the run. The full output lands in the self-test folder.
define expect_check
	line=$$($(MAKE) $(SUBMAKE_FLAGS) $(1) $(3) 2>&1 | tee -a $(SELFTEST_DIR)/$(1).log \
	    | grep '^CHECK $(1) ' | tail -n 1); \
	if echo "$$line" | grep -q -E '^CHECK $(1) $(2)'; then \
	    echo "ok    $$line"; passed=$$((passed + 1)); \
	else \
	    echo "FAIL  $(1) $(3): expected '$(2)', got '$${line:-no summary line}'"; failed=$$((failed + 1)); \
	fi
endef

# Each check must fail on its bad input with the cause in its summary line,
# and the small inputs that are good must pass. The broken chain and the RTL
# without a reset are made from the current netlist and sources.
checks-selftest:
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@$(PYTHON) checks/scan_shift.py cut --report $(CHAIN_REPORT) --chains $(SCAN_CHAINS) --chain $(SELFTEST_CHAIN) \
	    --netlist $(CHECK_NETLIST) -o $(SELFTEST_DIR)/cut_chain.v
	@$(PYTHON) checks/four_state.py mutate -o $(SELFTEST_DIR)/source $(RTL)
	@passed=0; failed=0; \
	$(call expect_check,scan-shift,FAIL .* broken chains $(SELFTEST_CHAIN) [^0-9 ],CHECK_NETLIST=$(SELFTEST_DIR)/cut_chain.v SCAN_SHIFT_DIR=$(SELFTEST_DIR)/scan_shift); \
	$(call expect_check,four-state,FAIL .*unknown:.* s_axil_awready,FOUR_STATE_RTL="$(addprefix $(SELFTEST_DIR)/source/,$(RTL))" FOUR_STATE_DIR=$(SELFTEST_DIR)/four_state); \
	$(call expect_check,vt-share,FAIL [0-9.]+% SLVT,VT_SHARE_INPUT=$(CHECK_CASES)/slvt_over.v); \
	$(call expect_check,vt-share,FAIL .*unparsed statement,VT_SHARE_INPUT=$(CHECK_CASES)/unparsed.v); \
	$(call expect_check,vt-share,PASS,VT_SHARE_INPUT=$(CHECK_CASES)/filled.def); \
	$(call expect_check,utilization,FAIL [0-9.]+%,UTILIZATION_DEF=$(CHECK_CASES)/over_utilization.def); \
	$(call expect_check,utilization,FAIL no LEF size,UTILIZATION_DEF=$(CHECK_CASES)/unknown_master.def); \
	$(call expect_check,utilization,PASS,UTILIZATION_DEF=$(CHECK_CASES)/filled.def); \
	echo "checks-selftest: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
