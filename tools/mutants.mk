# one mutant of the sign-off draw, as a sed edit of one rtl file; the default is mutant 19
# of the release draw, where reg_if passes the read data on a write's acknowledge too
MUTANT_NAME ?= 19
MUTANT_FILE ?= reg_if.sv
MUTANT_EDIT ?= 57s/busy \& done \& ~request_we/busy \& done \& ~1'b0/
MUTANT_DIR ?= build/mutants/$(MUTANT_NAME)

MUTANT_RTL := $(shell grep -v '^\s*\(#\|$$\)' rtl/files.f 2>/dev/null)
MUTANT_SYNTH := $(MUTANT_DIR)/synth
MUTANT_EQ := eq-mutant

.PHONY: mutant-synth mutant-equivalence

mutant-synth: $(MUTANT_SYNTH)/wpq.v
mutant-equivalence: $(MUTANT_SYNTH)/$(MUTANT_EQ)/passed

# the copy must differ from the rtl in exactly one line
$(MUTANT_DIR)/files.f: rtl/files.f $(MUTANT_RTL) tools/mutants.mk
	rm -rf $(MUTANT_DIR)/rtl && mkdir -p $(MUTANT_DIR)/rtl
	cp $(MUTANT_RTL) $(MUTANT_DIR)/rtl/
	sed -i -e "$(MUTANT_EDIT)" $(MUTANT_DIR)/rtl/$(MUTANT_FILE)
	diff rtl/$(MUTANT_FILE) $(MUTANT_DIR)/rtl/$(MUTANT_FILE) > $(MUTANT_DIR)/change.diff; \
		test $$? -eq 1 && test $$(grep -c '^>' $(MUTANT_DIR)/change.diff) -eq 1 \
		|| { echo "mutant $(MUTANT_NAME): the edit does not change exactly one line of $(MUTANT_FILE)"; exit 1; }
	cat $(MUTANT_DIR)/change.diff
	sed 's|^rtl/|$(MUTANT_DIR)/rtl/|' rtl/files.f > $@

$(MUTANT_SYNTH)/wpq.v: $(MUTANT_DIR)/files.f constraints/wpq.sdc tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(SYNTH_TOOL) tools/synth.tcl out_dir=$(@D) file_list=$< mirror_depth=$(MIRROR_DEPTH) \
		platform=$(ASAP7_PLATFORM) threads=$(TOOL_THREADS) sdc=constraints/wpq.sdc > $(@D)/synth.log 2>&1 \
		|| { rm -f $@; tail -20 $(@D)/synth.log; exit 1; }

# the mutated netlist against the unchanged rtl, in the job of the synthesis proof; a
# difference leaves its waves beside the verdict
$(MUTANT_SYNTH)/$(MUTANT_EQ)/passed: $(MUTANT_SYNTH)/wpq.v tools/eqcheck.yaml
	rm -rf $(@D) && mkdir -p $(@D)
	$(EQ_REF_CMD) -o $(@D)/ref.v > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(EQ_STRIP) $< > $(@D)/wpq.v
	sed -e 's|@DIR@|$(MUTANT_EQ)|g' -e 's|@THREADS@|$(TOOL_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		tools/eqcheck.yaml > $(@D)/job.yaml
	echo "trace_vcd: '$(MUTANT_EQ)/difference.vcd'" >> $(@D)/job.yaml
	cd "$$(realpath $(MUTANT_SYNTH))" && $(EQCHECK_TOOL) --config $(MUTANT_EQ)/job.yaml > $(MUTANT_EQ)/eqcheck.txt 2>&1; \
		echo "exit $$?" >> $(MUTANT_EQ)/eqcheck.txt
	grep -h 'Verdict\|^exit' $(@D)/eqcheck.txt
	grep -q '^exit 0$$' $(@D)/eqcheck.txt
	touch $@
