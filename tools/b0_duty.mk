# stepping B0: duty of the SRAM macros' clock gates on the bench's workload run, and the power
# estimate built from it. tests/b0_duty/b0_duty_mon.sv counts, beside the bench and without a
# change to it or to the RTL, the edges at which each of the 22 gates is enabled and each macro's
# ce is 1; scripts/b0_duty.py checks the counts and writes the table and the estimate to
# build/b0/duty/duty.txt. The run is made in Verilator as the sign-off's power check makes it
# (its trace gives the headline) and in Poppy. b0-duty-bad shows the count refusing a monitor
# pointed at a missing signal, a trace that lacks a macro and a window with no cycle.
B0_DUTY_DIR := build/b0/duty
B0_DUTY_SRC := build/mend/src/b0
B0_DUTY_PERIOD_NS := 1.111
B0_DUTY_PLUSARGS := +test=workload +period_ns=$(B0_DUTY_PERIOD_NS)
B0_DUTY_THREADS := 4
B0_DUTY_TIMEOUT := 900
B0_DUTY_NLDM := $(ASAP7_PLATFORM)/lib/NLDM
B0_DUTY_POPPY := poppy sim -nospecify --threads $(B0_DUTY_THREADS) --seed 1 -I $(B0_DUTY_SRC)/tb --top b0_duty_top
B0_DUTY_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	-j $(B0_DUTY_THREADS) --top-module b0_duty_top -I$(B0_DUTY_SRC)/tb
B0_DUTY_ESTIMATE := python3 scripts/b0_duty.py --period-ns $(B0_DUTY_PERIOD_NS) --limits signoff/wpq_b0.limits.toml \
	--macro-lib fakeram_256x128=$(B0_DUTY_NLDM)/fakeram_256x128.lib \
	--macro-lib fakeram7_256x32=$(B0_DUTY_NLDM)/fakeram7_256x32.lib \
	--gate-lib $(B0_DUTY_NLDM)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib --gate-cell ICGx4_ASAP7_75t_L

.PHONY: b0-duty b0-duty-bad

# the kit's SRAM models, each write replacing the word as the sign-off's copy does (the kit's ORs
# it into the old one), and the file list: RTL, models, kit cells, bench, monitor
b0_duty_files = mkdir -p $(B0_DUTY_DIR)/models && \
	for model in fakeram_256x128 fakeram7_256x32; do \
		sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $(ASAP7_PLATFORM)/verilog/$$model.v \
			> $(B0_DUTY_DIR)/models/$$model.v || exit 1; \
		grep -q 'mem\[addr_in\] <= (wd_in);' $(B0_DUTY_DIR)/models/$$model.v || \
			{ echo "b0-duty: the write of $$model's kit model is not the one expected"; exit 1; }; \
	done && \
	{ cat $(B0_DUTY_SRC)/files.f && \
	  printf '%s\n' $(B0_DUTY_DIR)/models/fakeram_256x128.v $(B0_DUTY_DIR)/models/fakeram7_256x32.v \
		tests/b0_duty/cells.sv $(B0_DUTY_SRC)/tb/wpq_ref.sv $(B0_DUTY_SRC)/tb/wpq_tb.sv tests/b0_duty/b0_duty_mon.sv; \
	} > $(B0_DUTY_DIR)/files.f

b0-duty: mend-sources
	@$(b0_duty_files)
	@rm -f $(B0_DUTY_DIR)/duty.txt
	@echo "b0-duty: Poppy run"
	@timeout $(B0_DUTY_TIMEOUT) $(B0_DUTY_POPPY) -f $(B0_DUTY_DIR)/files.f $(B0_DUTY_PLUSARGS) \
		> $(B0_DUTY_DIR)/poppy.log 2>&1 || \
		{ status=$$?; tail -20 $(B0_DUTY_DIR)/poppy.log; echo "b0-duty: the Poppy run failed (exit $$status)"; exit 1; }
	@echo "b0-duty: Verilator build and run"
	@mkdir -p $(B0_DUTY_DIR)/verilator
	@timeout $(B0_DUTY_TIMEOUT) $(B0_DUTY_VERILATOR) -f $(B0_DUTY_DIR)/files.f --Mdir $(B0_DUTY_DIR)/verilator/obj -o bench \
		> $(B0_DUTY_DIR)/verilator/build.log 2>&1 || \
		{ status=$$?; grep -m 5 "%Error" $(B0_DUTY_DIR)/verilator/build.log; echo "b0-duty: the Verilator build failed (exit $$status)"; exit 1; }
	@timeout $(B0_DUTY_TIMEOUT) $(B0_DUTY_DIR)/verilator/obj/bench +verilator+seed+1 $(B0_DUTY_PLUSARGS) \
		> $(B0_DUTY_DIR)/verilator.log 2>&1 || \
		{ status=$$?; tail -20 $(B0_DUTY_DIR)/verilator.log; echo "b0-duty: the Verilator run failed (exit $$status)"; exit 1; }
	@$(B0_DUTY_ESTIMATE) --run verilator=$(B0_DUTY_DIR)/verilator.log --run poppy=$(B0_DUTY_DIR)/poppy.log \
		$(B0_DUTY_DIR)/duty.txt > /dev/null
	@sed -n '/^Estimate lines/,$$p' $(B0_DUTY_DIR)/duty.txt
	@echo "b0-duty: table and estimate in $(B0_DUTY_DIR)/duty.txt"

# each bad input must be refused, for the reason given
b0_duty_refused = if $(1) > $(B0_DUTY_DIR)/bad/$(2).log 2>&1; then \
		echo "b0-duty-bad: $(2) was accepted"; exit 1; fi; \
	grep -q -- "$(3)" $(B0_DUTY_DIR)/bad/$(2).log || \
		{ tail -5 $(B0_DUTY_DIR)/bad/$(2).log; echo "b0-duty-bad: $(2) was refused, but not for: $(3)"; exit 1; }; \
	echo "b0-duty-bad: $(2) refused: $$(grep -m 1 -- "$(3)" $(B0_DUTY_DIR)/bad/$(2).log | cut -c 1-160)"

b0-duty-bad: b0-duty
	@rm -rf $(B0_DUTY_DIR)/bad && mkdir -p $(B0_DUTY_DIR)/bad
	@$(call b0_duty_refused,timeout $(B0_DUTY_TIMEOUT) $(B0_DUTY_POPPY) -f $(B0_DUTY_DIR)/files.f \
		+define+B0_DUTY_BANK3=u_bank4 $(B0_DUTY_PLUSARGS),missing_signal,u_bank4)
	@sed '/ u_bank2\.u_data3 /d' $(B0_DUTY_DIR)/poppy.log > $(B0_DUTY_DIR)/bad/lacking_macro.trace
	@$(call b0_duty_refused,$(B0_DUTY_ESTIMATE) --run poppy=$(B0_DUTY_DIR)/bad/lacking_macro.trace \
		$(B0_DUTY_DIR)/bad/lacking_macro.txt,lacking_macro,macro u_bank2.u_data3 is missing from the counts)
	@sed -E 's/^(B0DUTY window sustained cycles )[0-9]+/\10/' $(B0_DUTY_DIR)/poppy.log > $(B0_DUTY_DIR)/bad/no_cycle.trace
	@$(call b0_duty_refused,$(B0_DUTY_ESTIMATE) --run poppy=$(B0_DUTY_DIR)/bad/no_cycle.trace \
		$(B0_DUTY_DIR)/bad/no_cycle.txt,no_cycle,window sustained counted no cycle)
	@test ! -e $(B0_DUTY_DIR)/bad/lacking_macro.txt && test ! -e $(B0_DUTY_DIR)/bad/no_cycle.txt || \
		{ echo "b0-duty-bad: a refused count left a table behind"; exit 1; }
	@echo "b0-duty-bad: all three bad inputs refused"
