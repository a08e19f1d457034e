# directed tests of the mend (tests/mend/mend_tb.sv), run in Poppy on every mended copy of the
# sources (mend-tests) and on the present RTL, where each must fail for its own fault (mend-tests-bad)
MEND_TESTS_DIR := build/mend/tests
MEND_TESTS := pfail_last_write reset_ready
MEND_TESTS_SRC := build/mend/src
MEND_TESTS_VARIANTS := a0 poison a1 poison_a1 b0 poison_b0
MEND_TESTS_JOBS := 4
MEND_TESTS_THREADS := 2
MEND_TESTS_TIMEOUT := 300
MEND_TESTS_POPPY := poppy sim -nospecify --threads $(MEND_TESTS_THREADS) --seed 1 --top mend_tb
MEND_TESTS_MODELS := $(MEND_TESTS_DIR)/models/fakeram_256x128.v $(MEND_TESTS_DIR)/models/fakeram7_256x32.v

# the file list of each copy, the present RTL's as "present"
mend_tests_list = $(if $(filter present,$(1)),rtl/files.f,$(MEND_TESTS_SRC)/$(1)/files.f)

# the summary each test must print on the present RTL
mend_tests_bad_pfail_last_write := ^MENDTEST pfail_last_write FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed 1: write at p\+[0-9]+ \(last hw_ready edge\): checkpoint offered at p\+[0-9]+ before the data beat of [0-9a-f]{8} .*checkpoint next [0-9a-f]{8}, expected [0-9a-f]{8} one past the last write; .* offered at p\+[0-9]+ after the checkpoint accepted at p\+[0-9]+
mend_tests_bad_reset_ready := ^MENDTEST reset_ready FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed [1-9][0-9]*: edge 4: hw_ready 1 in [1-9][0-9]*, lk_ready 1 in [1-9][0-9]*, dr_rready 1 in [1-9][0-9]*;

.PHONY: mend-tests mend-tests-bad

# the kit's SRAM models with each write replacing the word, as in the other Poppy checks
$(MEND_TESTS_DIR)/models/%.v: $(ASAP7_PLATFORM)/verilog/%.v
	@mkdir -p $(@D)
	@sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@.new
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@.new || \
		{ rm -f $@.new; echo "mend-tests: the write of $*'s kit model is not the one expected"; exit 1; }
	@mv $@.new $@

# one run, named mend-tests-run/VARIANT/TEST; its exit status goes beside the log, and a missing
# file list counts as a run that printed nothing
mend-tests-run/%: $(MEND_TESTS_MODELS) FORCE
	@mkdir -p $(MEND_TESTS_DIR)/$(*D)
	@rm -f $(MEND_TESTS_DIR)/$*.log $(MEND_TESTS_DIR)/$*.status
	@if ! test -s $(call mend_tests_list,$(*D)); then \
		echo "no file list $(call mend_tests_list,$(*D))" > $(MEND_TESTS_DIR)/$*.log; echo missing > $(MEND_TESTS_DIR)/$*.status; \
	else \
		{ cat $(call mend_tests_list,$(*D)) && printf '%s\n' $(MEND_TESTS_MODELS) tests/b0_duty/cells.sv tests/mend/mend_tb.sv; } \
			> $(MEND_TESTS_DIR)/$*.f; \
		status=0; timeout $(MEND_TESTS_TIMEOUT) $(MEND_TESTS_POPPY) -f $(MEND_TESTS_DIR)/$*.f +test=$(*F) \
			> $(MEND_TESTS_DIR)/$*.log 2>&1 || status=$$?; \
		echo $$status > $(MEND_TESTS_DIR)/$*.status; \
	fi

mend_tests_runs = $(foreach variant,$(1),$(addprefix mend-tests-run/$(variant)/,$(MEND_TESTS)))

# a run's summary line, or what stopped it
mend_tests_verdict = log=$(MEND_TESTS_DIR)/$(1)/$(2).log; status=$$(cat $(MEND_TESTS_DIR)/$(1)/$(2).status 2>/dev/null || echo none); \
	line=$$(grep -a "^MENDTEST $(2) " $$log 2>/dev/null | tail -1); \
	case $$status in 124) why="timed out after $(MEND_TESTS_TIMEOUT) s";; missing) why="$$(cat $$log)";; *) why="exit $$status";; esac; \
	test -n "$$line" || { line="no summary line ($$why)"; grep -a -v "warning" $$log 2>/dev/null | grep -a -m 3 -i "error" | sed 's/^/    /'; }

# each run passes with its test's pass, at least one case checked and exit 0
mend_tests_good = $(mend_tests_verdict); \
	if [ "$$status" = 0 ] && [ $$(grep -c "^MENDTEST " $$log) -eq 1 ] && \
		echo "$$line" | grep -Eq "^MENDTEST $(2) PASS cases [1-9][0-9]* checked [1-9][0-9]*( |$$)"; then \
		echo "  $(1): $$line"; \
	else \
		echo "  $(1): $$line"; grep -a -m 5 "^  error:" $$log | sed 's/^/    /'; \
		echo "mend-tests: $(2) on $(1) did not pass"; failed=1; \
	fi

mend-tests: mend-sources
	@$(MAKE) --no-print-directory -j $(MEND_TESTS_JOBS) $(call mend_tests_runs,$(MEND_TESTS_VARIANTS))
	@failed=0; \
	$(foreach test,$(MEND_TESTS),echo "mend-tests: $(test)"; \
		$(foreach variant,$(MEND_TESTS_VARIANTS),$(call mend_tests_good,$(variant),$(test));)) \
	if [ $$failed -ne 0 ]; then echo "mend-tests: failed"; exit 1; fi; \
	echo "mend-tests: all $(words $(MEND_TESTS)) tests pass on all $(words $(MEND_TESTS_VARIANTS)) mended copies"

# each test must fail on the present RTL with the message of its own fault
mend_tests_bad = $(call mend_tests_verdict,present,$(1)); \
	if [ -z '$(mend_tests_bad_$(1))' ]; then \
		echo "mend-tests-bad: no expected message for $(1)"; failed=1; \
	elif [ "$$status" = 0 ]; then \
		echo "  $$line"; echo "mend-tests-bad: $(1) passed on the present RTL"; failed=1; \
	elif ! echo "$$line" | grep -q "^MENDTEST $(1) FAIL"; then \
		echo "  $$line"; echo "mend-tests-bad: $(1) did not run on the present RTL"; failed=1; \
	elif echo "$$line" | grep -Eq '$(mend_tests_bad_$(1))'; then \
		echo "  $$line"; \
	else \
		echo "  $$line"; echo "mend-tests-bad: $(1) failed on the present RTL, but not with its expected message"; failed=1; \
	fi

mend-tests-bad:
	@$(MAKE) --no-print-directory -j $(MEND_TESTS_JOBS) $(call mend_tests_runs,present)
	@failed=0; \
	$(foreach test,$(MEND_TESTS),echo "mend-tests-bad: $(test)"; $(call mend_tests_bad,$(test));) \
	if [ $$failed -ne 0 ]; then echo "mend-tests-bad: failed"; exit 1; fi; \
	echo "mend-tests-bad: all $(words $(MEND_TESTS)) tests fail on the present RTL as expected"
