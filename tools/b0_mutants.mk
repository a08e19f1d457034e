# hand-made mutants of stepping B0's change on the base's copy of the sources, each run by one
# bench run: a metadata gate's enable without one of its sources must fire the macro gate's
# assertion, and a data or index macro's ce without one of its terms must fail the bench's checks
B0_MUTANT_SRC := build/mend/src/b0
B0_MUTANT_DIR := build/b0/mutants
B0_MUTANTS = python3 scripts/a1_mutants.py --design design_b0.json --limits signoff/wpq_b0.limits.toml \
	--label b0_mutants --jobs 4

.PHONY: b0-mutants b0-mutants-bad

# a mutant that the bench lets through counts as caught only where the own enable check is
# shown to catch it (b0-enable-check-bad, tools/b0_checks.mk)
b0-mutants: mend-sources
	@mkdir -p $(B0_MUTANT_DIR)
	@$(B0_MUTANTS) tests/cases/b0_mutants/mutants.txt $(B0_MUTANT_SRC) $(B0_MUTANT_DIR)/caught \
		> $(B0_MUTANT_DIR)/bench.log 2>&1; status=$$?; cat $(B0_MUTANT_DIR)/bench.log; \
	if [ $$status -eq 0 ]; then grep -q "^b0_mutants: all [0-9]* caught" $(B0_MUTANT_DIR)/bench.log || \
		{ echo "b0-mutants: no verdict from the mutant run"; exit 1; }; exit 0; fi; \
	survivors=$$(sed -n 's/^b0_mutants: [0-9]* of [0-9]* survived: //p' $(B0_MUTANT_DIR)/bench.log | tr -d ',' | tr ' ' '\n' | sort | xargs); \
	test -n "$$survivors" || { echo "b0-mutants: the mutant run failed without a list of survivors"; exit 1; }; \
	expected=$$(echo $(B0_CHECKS_SURVIVORS) | tr ' ' '\n' | sort | xargs); \
	test "$$survivors" = "$$expected" || \
		{ echo "b0-mutants: the bench lets through '$$survivors', the own check is shown on '$$expected'"; exit 1; }; \
	echo "b0-mutants: the bench lets through $$survivors; each must be caught by the own enable check"
	@$(MAKE) --no-print-directory b0-enable-check-bad

# the mutant check must report an unchanged copy as a survivor, and a mutant that the bench's
# checks catch as caught by another failure than the assertion stated for it
b0-mutants-bad: mend-sources
	@mkdir -p $(B0_MUTANT_DIR)
	@if $(B0_MUTANTS) tests/cases/b0_mutants/no_change.txt $(B0_MUTANT_SRC) $(B0_MUTANT_DIR)/bad \
		> $(B0_MUTANT_DIR)/no_change.log 2>&1; then \
		cat $(B0_MUTANT_DIR)/no_change.log; echo "b0-mutants-bad: an unchanged design passed as caught"; exit 1; fi
	@cat $(B0_MUTANT_DIR)/no_change.log
	@grep -q "^b0_mutants: no_change (rtl/log_bank.sv, run hazards): survived$$" $(B0_MUTANT_DIR)/no_change.log || \
		{ echo "b0-mutants-bad: the unchanged design was not reported as a survivor"; exit 1; }
	@if $(B0_MUTANTS) tests/cases/b0_mutants/wrong_catch.txt $(B0_MUTANT_SRC) $(B0_MUTANT_DIR)/bad \
		> $(B0_MUTANT_DIR)/wrong_catch.log 2>&1; then \
		cat $(B0_MUTANT_DIR)/wrong_catch.log; echo "b0-mutants-bad: a mutant passed as caught by an assertion that did not fire"; exit 1; fi
	@cat $(B0_MUTANT_DIR)/wrong_catch.log
	@grep -q "^b0_mutants: data_no_req_as_assertion: caught by check, not by an assertion$$" $(B0_MUTANT_DIR)/wrong_catch.log || \
		{ echo "b0-mutants-bad: the mutant was not reported as caught by another failure"; exit 1; }
	@echo "b0-mutants-bad: refused as it should be"
