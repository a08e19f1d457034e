# directed tests of the mend (tests/mend/mend_tb.sv), run in Poppy on every mended copy of the
# sources (mend-tests) and on the present RTL, where each must fail for its own fault (mend-tests-bad);
# the release test passes on the present RTL, so it fails instead on copies of one mended set, each
# with a deliberate bug of its own (mend-tests-release-bad)
MEND_TESTS_DIR := build/mend/tests
MEND_TESTS := pfail_last_write reset_ready test_mode_reset
MEND_TESTS_RELEASE := reset_release
MEND_TESTS_RELEASE_FROM := a0
MEND_TESTS_RELEASE_BUGS := release_bad replay_seq_bad replay_crc_bad lookup_miss_bad lookup_queue_bad
MEND_TESTS_SRC := build/mend/src
MEND_TESTS_VARIANTS := a0 poison a1 poison_a1 b0 poison_b0
MEND_TESTS_JOBS := 4
MEND_TESTS_THREADS := 2
MEND_TESTS_TIMEOUT := 300
# builds take every core unless capped
MEND_TESTS_POPPY := poppy sim -nospecify --threads $(MEND_TESTS_THREADS) --build-threads $(MEND_TESTS_THREADS) --seed 1 --top mend_tb
MEND_TESTS_MODELS := $(MEND_TESTS_DIR)/models/fakeram_256x128.v $(MEND_TESTS_DIR)/models/fakeram7_256x32.v

# the file list of each copy, the present RTL's as "present" and a copy with a bug by the bug's name
mend_tests_list = $(if $(filter present,$(1)),rtl/files.f,$(if $(filter $(MEND_TESTS_RELEASE_BUGS),$(1)),$(MEND_TESTS_DIR)/$(1)/src/files.f,$(MEND_TESTS_SRC)/$(1)/files.f))

# the summary each test must print on the present RTL
mend_tests_bad_pfail_last_write := ^MENDTEST pfail_last_write FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed 1: write at p\+[0-9]+ \(last hw_ready edge\): checkpoint offered at p\+[0-9]+ before the data beat of [0-9a-f]{8} .*checkpoint next [0-9a-f]{8}, expected [0-9a-f]{8} one past the last write; .* offered at p\+[0-9]+ after the checkpoint accepted at p\+[0-9]+
mend_tests_bad_reset_ready := ^MENDTEST reset_ready FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed [1-9][0-9]*: edge 4: hw_ready 1 in [1-9][0-9]*, lk_ready 1 in [1-9][0-9]*, dr_rready 1 in [1-9][0-9]*;
mend_tests_bad_test_mode_reset := ^MENDTEST test_mode_reset FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed [1-9][0-9]*: edge 2: hw_ready 1 in [1-9][0-9]*, lk_ready 1 in [1-9][0-9]*, dr_rready 1 in [1-9][0-9]*;
# and on the copies with the bugs, each named by its patch
mend_tests_release_head := ^MENDTEST reset_release FAIL cases [1-9][0-9]* checked [1-9][0-9]* failed [1-9][0-9]*: edge 5: dr_rready 0 in
mend_tests_bad_reset_release := $(mend_tests_release_head) [1-9][0-9]*;
mend_tests_bad_reset_release_replay_seq_bad := $(mend_tests_release_head) 0; .*; first case [0-9]+ REPLAY_COUNT [0-9]+ REPLAY_STOP 1, expected [0-9]+ and 2 from DRAM
mend_tests_bad_reset_release_replay_crc_bad := $(mend_tests_release_head) 0; .*; first case [0-9]+ REPLAY_COUNT [0-9]+ REPLAY_STOP 2, expected [0-9]+ and 3 from DRAM
mend_tests_bad_reset_release_lookup_miss_bad := $(mend_tests_release_head) 0; .*; first case [0-9]+ .*lookup of [0-9a-f]{9} at \+[0-9]+ ahead of its write at \+[0-9]+ answered with cover [0-9a-f]{16}
mend_tests_bad_reset_release_lookup_queue_bad := $(mend_tests_release_head) 0; .*; first case [0-9]+ .*lookup of [0-9a-f]{9} at \+[0-9]+, with its home write held from \+[0-9]+, answered at \+[0-9]+ with cover [0-9a-f]{16}, not from the queue

.PHONY: mend-tests mend-tests-bad mend-tests-release-bad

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

mend_tests_runs = $(foreach variant,$(1),$(addprefix mend-tests-run/$(variant)/,$(2)))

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
	@$(MAKE) --no-print-directory -j $(MEND_TESTS_JOBS) $(call mend_tests_runs,$(MEND_TESTS_VARIANTS),$(MEND_TESTS) $(MEND_TESTS_RELEASE))
	@failed=0; \
	$(foreach test,$(MEND_TESTS) $(MEND_TESTS_RELEASE),echo "mend-tests: $(test)"; \
		$(foreach variant,$(MEND_TESTS_VARIANTS),$(call mend_tests_good,$(variant),$(test));)) \
	if [ $$failed -ne 0 ]; then echo "mend-tests: failed"; exit 1; fi; \
	echo "mend-tests: all $(words $(MEND_TESTS) $(MEND_TESTS_RELEASE)) tests pass on all $(words $(MEND_TESTS_VARIANTS)) mended copies"

# each test must fail on its bad input with the message of its own fault (arguments: the test, the
# copy, the target, the copy as the messages name it, and the name of the expected message where it
# is not the test's)
mend_tests_bad = $(call mend_tests_verdict,$(2),$(1)); \
	if [ -z '$(mend_tests_bad_$(or $(5),$(1)))' ]; then \
		echo "$(3): no expected message for $(or $(5),$(1))"; failed=1; \
	elif [ "$$status" = 0 ]; then \
		echo "  $$line"; echo "$(3): $(1) passed on $(4)"; failed=1; \
	elif ! echo "$$line" | grep -q "^MENDTEST $(1) FAIL"; then \
		echo "  $$line"; echo "$(3): $(1) did not run on $(4)"; failed=1; \
	elif echo "$$line" | grep -Eq '$(mend_tests_bad_$(or $(5),$(1)))'; then \
		echo "  $$line"; \
	else \
		echo "  $$line"; echo "$(3): $(1) failed on $(4), but not with its expected message"; failed=1; \
	fi

mend-tests-bad:
	@$(MAKE) --no-print-directory -j $(MEND_TESTS_JOBS) $(call mend_tests_runs,present,$(MEND_TESTS))
	@failed=0; \
	$(foreach test,$(MEND_TESTS),echo "mend-tests-bad: $(test)"; \
		$(call mend_tests_bad,$(test),present,mend-tests-bad,the present RTL);) \
	if [ $$failed -ne 0 ]; then echo "mend-tests-bad: failed"; exit 1; fi; \
	echo "mend-tests-bad: all $(words $(MEND_TESTS)) tests fail on the present RTL as expected"

# a fresh copy of one mended source set with one deliberate bug
mend_tests_release_lists := $(foreach bug,$(MEND_TESTS_RELEASE_BUGS),$(MEND_TESTS_DIR)/$(bug)/src/files.f)

$(mend_tests_release_lists): $(MEND_TESTS_DIR)/%/src/files.f: FORCE
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp -r $(MEND_TESTS_SRC)/$(MEND_TESTS_RELEASE_FROM)/rtl $(@D)/
	@patch -s -N -p1 -d $(@D) < tests/mend/$*.patch
	@sed 's|^$(MEND_TESTS_SRC)/$(MEND_TESTS_RELEASE_FROM)/rtl/|$(@D)/rtl/|' $(MEND_TESTS_SRC)/$(MEND_TESTS_RELEASE_FROM)/files.f > $@.new
	@! grep -q '^$(MEND_TESTS_SRC)/' $@.new || { echo "mend-tests-release-bad: the copy's file list names the mended set"; exit 1; }
	@mv $@.new $@

# the release bug's own message, the plain test's name for release_bad
mend_tests_release_message = $(1)$(if $(filter-out release_bad,$(2)),_$(2))

mend-tests-release-bad: mend-sources
	@$(MAKE) --no-print-directory $(mend_tests_release_lists)
	@$(MAKE) --no-print-directory -j $(MEND_TESTS_JOBS) $(call mend_tests_runs,$(MEND_TESTS_RELEASE_BUGS),$(MEND_TESTS_RELEASE))
	@failed=0; \
	$(foreach test,$(MEND_TESTS_RELEASE),$(foreach bug,$(MEND_TESTS_RELEASE_BUGS),echo "mend-tests-release-bad: $(test) with $(bug)"; \
		$(call mend_tests_bad,$(test),$(bug),mend-tests-release-bad,the $(MEND_TESTS_RELEASE_FROM) copy with tests/mend/$(bug).patch,$(call mend_tests_release_message,$(test),$(bug)));)) \
	if [ $$failed -ne 0 ]; then echo "mend-tests-release-bad: failed"; exit 1; fi; \
	echo "mend-tests-release-bad: $(words $(MEND_TESTS_RELEASE)) test fails on the $(MEND_TESTS_RELEASE_FROM) copy with each of $(words $(MEND_TESTS_RELEASE_BUGS)) deliberate bugs as expected"
