# ----------------------------------------------------------------------------
# macro_drc.mk -- M4 spacing and width check beside the SRAMs
# ----------------------------------------------------------------------------

MACRO_DRC_GDS   ?= $(BUILD)/final/$(TOP).gds
MACRO_DRC_CASES ?= build/checks/macro_drc

.PHONY: macro-drc macro-drc-selftest

# The check reads the streamed GDS and builds nothing.
macro-drc:
	@$(KLAYOUT_PYTHON) checks/macro_drc.py --gds $(MACRO_DRC_GDS) --top $(TOP)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The cases are made from the kit's SRAM abstract at run time. Each bad one
# must fail with its cause in the summary line and a non-zero exit, and the
# good one must pass with the abstract's own markers left out. The missing
# case has no file on purpose.
MACRO_DRC_EXPECTED := \
    'good PASS M4.S.2 0, M4.W.5 0; left out [1-9][0-9]* and [1-9][0-9]* ' \
    'strap_gap FAIL M4.S.2 2 at \(5.024, 5.384\), \(5.048, 5.384\), M4.W.5 0;' \
    'pin_overshoot FAIL M4.S.2 2 at \(5.034, 5.048\)' \
    'narrow_stub FAIL M4.S.2 0, M4.W.5 2 at \(30.000, 50.000\)' \
    'no_sram FAIL no fakeram\* instance' \
    'wrong_layer FAIL no M4 shapes' \
    'missing FAIL cannot read'

macro-drc-selftest:
	@rm -rf $(MACRO_DRC_CASES) && mkdir -p $(MACRO_DRC_CASES)
	@$(KLAYOUT_PYTHON) tests/cases/macro_drc/make_cases.py --platform $(PLATFORM_DIR) -o $(MACRO_DRC_CASES) \
	    > $(MACRO_DRC_CASES)/make_cases.log 2>&1 || \
	    { tail -n 5 $(MACRO_DRC_CASES)/make_cases.log; echo "macro-drc-selftest: FAIL, no cases"; exit 1; }
	@passed=0; failed=0; \
	for case in $(MACRO_DRC_EXPECTED); do \
	    name=$${case%% *}; pattern=$${case#* }; \
	    $(KLAYOUT_PYTHON) checks/macro_drc.py --gds $(MACRO_DRC_CASES)/$$name.gds --top $(TOP) \
	        > $(MACRO_DRC_CASES)/$$name.log 2>&1; status=$$?; \
	    line=$$(grep '^CHECK macro-drc ' $(MACRO_DRC_CASES)/$$name.log | tail -n 1); \
	    case "$$pattern" in PASS*) want=0 ;; *) want=1 ;; esac; \
	    if echo "$$line" | grep -q -E "^CHECK macro-drc $$pattern" && [ $$status -eq $$want ]; then \
	        echo "ok    $$name: $$line"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$name: expected '$$pattern' and exit $$want, got exit $$status '$${line:-no summary line}'"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "macro-drc-selftest: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
