# paths launched by the metadata read data in a sign-off run, against the stop term's reserve
META_PATHS_SDC ?= constraints/func.sdc constraints/wpq.sdc
meta_paths_report = $(dir $(patsubst %/,%,$(1)))meta-paths-$(notdir $(patsubst %/,%,$(1))).rpt

.PHONY: meta-paths
meta-paths: $(call meta_paths_report,$(SIGNOFF_RUN))
	@sed -n '/^endpoints/,/^least slack/p' $<

# the report is kept beside the run folder, because sign-off empties that folder when it starts
$(call meta_paths_report,$(SIGNOFF_RUN)): scripts/meta_paths.tcl $(META_PATHS_SDC) $(addprefix $(SIGNOFF_RUN)/,layout/final.odb \
		parasitics/SS.spef timing/func/SS/sta.tcl timing/func/SS/sta.tsv)
	@META_PATHS_RUN=$(SIGNOFF_RUN) META_PATHS_REPORT=$@ META_PATHS_SDC="$(META_PATHS_SDC)" openroad -no_splash -threads 2 -exit \
		scripts/meta_paths.tcl > $(basename $@).log 2>&1 || { rm -f $@; tail -n 5 $(basename $@).log; exit 1; }

# the check must refuse a run whose paths keep less than the reserve asked of them
.PHONY: meta-paths-bad
meta-paths-bad: $(call meta_paths_report,$(SIGNOFF_RUN))
	@if META_PATHS_RUN=$(SIGNOFF_RUN) META_PATHS_REPORT=$(basename $<)-bad.rpt META_PATHS_SDC="$(META_PATHS_SDC)" \
		META_PATHS_RESERVE=1000 openroad -no_splash -threads 2 -exit scripts/meta_paths.tcl > $(basename $<)-bad.log 2>&1; then \
		echo "meta-paths-bad: a reserve of 1,000 ps passed"; exit 1; fi
	@grep "^least slack" $(basename $<)-bad.log
	@echo "meta-paths-bad: refused as it should be"
