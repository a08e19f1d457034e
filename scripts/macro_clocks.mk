# clock pins of the macros in a sign-off run
SIGNOFF_RUN ?= build/signoff/wpq
MACRO_CLOCKS_SDC ?= constraints/func.sdc constraints/wpq.sdc
MACRO_GATES ?=
MACRO_CLOCKS_NAME = $(notdir $(patsubst %/,%,$(SIGNOFF_RUN)))
MACRO_CLOCKS_REPORT ?= $(dir $(patsubst %/,%,$(SIGNOFF_RUN)))macro-clocks-$(MACRO_CLOCKS_NAME).rpt
MACRO_CLOCKS_LOG = $(basename $(MACRO_CLOCKS_REPORT)).log

.PHONY: macro-clocks
macro-clocks: $(MACRO_CLOCKS_REPORT)
	@grep -h -E "^(worst slew|arrival of|macro gates|metadata gates)" $(MACRO_CLOCKS_LOG)

# the report is kept beside the run folder, because sign-off empties that folder when it starts
$(MACRO_CLOCKS_REPORT): scripts/macro_clocks.tcl $(MACRO_CLOCKS_SDC) $(addprefix $(SIGNOFF_RUN)/,layout/final.odb \
		parasitics/SS.spef timing/func/SS/sta.tcl timing/func/SS/sta.tsv)
	@mkdir -p $(dir $@)
	@MACRO_CLOCKS_RUN=$(SIGNOFF_RUN) MACRO_CLOCKS_REPORT=$@ MACRO_CLOCKS_SDC="$(MACRO_CLOCKS_SDC)" MACRO_GATES=$(MACRO_GATES) \
		openroad -no_splash -threads 2 -exit scripts/macro_clocks.tcl > $(MACRO_CLOCKS_LOG) 2>&1 \
		|| { rm -f $@; tail -n 3 $(MACRO_CLOCKS_LOG); exit 1; }

# with gates expected, the check must refuse a count that the layout does not have
.PHONY: macro-clocks-bad
macro-clocks-bad: $(MACRO_CLOCKS_REPORT)
	@if MACRO_CLOCKS_RUN=$(SIGNOFF_RUN) MACRO_CLOCKS_REPORT=$(basename $<)-bad.rpt MACRO_CLOCKS_SDC="$(MACRO_CLOCKS_SDC)" \
		MACRO_GATES=$$(( $(MACRO_GATES) + 1 )) openroad -no_splash -threads 2 -exit scripts/macro_clocks.tcl > $(basename $<)-bad.log 2>&1; then \
		echo "macro-clocks-bad: one gate too many passed"; exit 1; fi
	@grep "^macro gates: FAIL" $(basename $<)-bad.log
	@echo "macro-clocks-bad: refused as it should be"
