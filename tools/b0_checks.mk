# stepping B0: own checks of the macro gate enables, run in Poppy beside the bench on the base's
# copy of the sources (tests/b0_checks/b0_enable_checks.sv)
B0_CHECKS_DIR := build/b0/checks
B0_CHECKS_SRC := build/mend/src/b0
B0_CHECKS_RUNS := workload hazards resets
B0_CHECKS_PERIOD_NS := 1.111
B0_CHECKS_THREADS := 2
B0_CHECKS_TIMEOUT := 600
B0_CHECKS_MUTANTS := tests/cases/b0_mutants/mutants.txt
B0_CHECKS_POPPY := poppy sim -nospecify --threads $(B0_CHECKS_THREADS) --seed 1 --top wpq_tb --top b0_enable_checks

# each survivor, the check that must catch it and the start of that check's message
B0_CHECKS_SURVIVORS := data_walk_no_quarter index0_no_init index1_no_init meta_enable_always
b0_checks_data_walk_no_quarter := walk read check|walk read of u_bank
b0_checks_index0_no_init := index clear check|index macro u_index0 not cleared
b0_checks_index1_no_init := index clear check|index macro u_index1 not cleared
b0_checks_meta_enable_always := idle gate check|metadata gate of u_bank. open

.PHONY: b0-enable-check b0-enable-check-bad

# the kit's SRAM models with each write replacing the word, as the sign-off's copy does; the
# kit's ORs it into the old word, so a clear would leave a never-written word unknown
b0_checks_models = mkdir -p $(B0_CHECKS_DIR)/models && \
	for model in fakeram_256x128 fakeram7_256x32; do \
		sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(ASAP7_PLATFORM)/verilog/$$model.v \
			> $(B0_CHECKS_DIR)/models/$$model.v || exit 1; \
		grep -q 'mem\[addr_in\] <= (wd_in);' $(B0_CHECKS_DIR)/models/$$model.v || \
			{ echo "b0-enable-check: the write of $$model's kit model is not the one expected"; exit 1; }; \
	done

# file list of a copy of the sources: RTL, models, kit cells, bench, checks
b0_checks_files = test -s $(1)/files.f || { echo "b0-enable-check: no file list $(1)/files.f"; exit 1; }; \
	{ cat $(1)/files.f && \
	  printf '%s\n' $(B0_CHECKS_DIR)/models/fakeram_256x128.v $(B0_CHECKS_DIR)/models/fakeram7_256x32.v \
		tests/b0_duty/cells.sv $(1)/tb/wpq_ref.sv $(1)/tb/wpq_tb.sv tests/b0_checks/b0_enable_checks.sv; \
	} > $(2)

# one run of the bench: sources, file list, run, log
b0_checks_run = timeout $(B0_CHECKS_TIMEOUT) $(B0_CHECKS_POPPY) -I $(1)/tb -f $(2) \
	+test=$(3) +period_ns=$(B0_CHECKS_PERIOD_NS) > $(4) 2>&1

# a run passes with the bench's pass, and both counts present, above zero and without a failure
b0_checks_good = echo "b0-enable-check: run $(1)"; \
	if ! $(call b0_checks_run,$(B0_CHECKS_SRC),$(B0_CHECKS_DIR)/files.f,$(1),$(B0_CHECKS_DIR)/$(1).log); then \
		grep -m 5 -A 1 "^ERROR" $(B0_CHECKS_DIR)/$(1).log; tail -5 $(B0_CHECKS_DIR)/$(1).log; \
		echo "b0-enable-check: run $(1) failed"; exit 1; fi; \
	grep -q "^BENCH PASS$$" $(B0_CHECKS_DIR)/$(1).log && ! grep -q "BENCH FAIL" $(B0_CHECKS_DIR)/$(1).log || \
		{ tail -5 $(B0_CHECKS_DIR)/$(1).log; echo "b0-enable-check: run $(1) did not pass the bench"; exit 1; }; \
	for count in walk_reads index_clears idle_gates; do \
		line=$$(grep "^B0CHECK $$count " $(B0_CHECKS_DIR)/$(1).log); \
		echo "$$line" | grep -Eq "^B0CHECK $$count checked [1-9][0-9]* failed 0( |$$)" || \
			{ echo "b0-enable-check: run $(1): no count of $$count with a check and no failure: '$$line'"; exit 1; }; \
		echo "  $${line\#B0CHECK }"; \
	done

b0-enable-check: mend-sources
	@$(b0_checks_models)
	@$(call b0_checks_files,$(B0_CHECKS_SRC),$(B0_CHECKS_DIR)/files.f)
	@$(foreach run,$(B0_CHECKS_RUNS),$(call b0_checks_good,$(run));) true
	@echo "b0-enable-check: all $(words $(B0_CHECKS_RUNS)) runs pass"

# each mutant that the bench lets through must fail its run with its check's message. Poppy runs
# in four states, where the bench can fail as well, so its verdict is shown beside the check's.
b0_checks_bad = folder=$(B0_CHECKS_DIR)/bad/$(1); \
	check="$$(echo '$(b0_checks_$(1))' | cut -d '|' -f 1)"; \
	text="$$(echo '$(b0_checks_$(1))' | cut -d '|' -f 2)"; \
	test -n "$$check" && test -n "$$text" || { echo "b0-enable-check-bad: no check stated for $(1)"; exit 1; }; \
	run=$$(python3 scripts/mutant_copy.py $(B0_CHECKS_MUTANTS) $(1) $(B0_CHECKS_SRC) $$folder/src) || exit 1; \
	$(call b0_checks_files,$$folder/src,$$folder/files.f); \
	status=0; $(call b0_checks_run,$$folder/src,$$folder/files.f,$$run,$$folder/run.log) || status=$$?; \
	if [ $$status -eq 0 ]; then tail -5 $$folder/run.log; echo "b0-enable-check-bad: $(1) (run $$run) passed"; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "b0-enable-check-bad: $(1) (run $$run) timed out"; exit 1; fi; \
	grep -q "^ERROR: .* b0_enable_checks: $$text" $$folder/run.log || \
		{ grep -m 5 "^ERROR\|BENCH FAIL" $$folder/run.log; \
		  echo "b0-enable-check-bad: $(1) (run $$run) failed, but not by the $$check"; exit 1; }; \
	echo "b0-enable-check-bad: $(1) (run $$run) caught by the $$check"; \
	echo "  $$(grep -m 1 "^ERROR: .* b0_enable_checks: $$text" $$folder/run.log | cut -c 1-220)"; \
	echo "  $$(grep "^B0CHECK " $$folder/run.log | tr '\n' ';' | sed 's/;$$//; s/;/; /g')"; \
	check_line=$$(grep -n -m 1 "^ERROR: .* b0_enable_checks: " $$folder/run.log | cut -d : -f 1); \
	bench_line=$$(grep -n -m 1 "BENCH FAIL" $$folder/run.log | cut -d : -f 1); \
	if [ -z "$$bench_line" ]; then echo "  the bench passes"; \
	elif [ "$$bench_line" -gt "$$check_line" ]; then echo "  the bench fails later in four states (log line $$bench_line, the check's $$check_line)"; \
	else echo "  the bench fails first in four states (log line $$bench_line, the check's $$check_line)"; fi

b0-enable-check-bad: b0-enable-check
	@rm -rf $(B0_CHECKS_DIR)/bad
	@$(foreach mutant,$(B0_CHECKS_SURVIVORS),$(call b0_checks_bad,$(mutant));) true
	@echo "b0-enable-check-bad: all $(words $(B0_CHECKS_SURVIVORS)) survivors caught"
