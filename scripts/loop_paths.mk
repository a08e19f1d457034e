# walk loop paths of a sign-off run
SIGNOFF_RUN ?= build/signoff/wpq
LOOP_SDC ?= constraints/func.sdc constraints/wpq.sdc
LOOP_NAME = $(notdir $(patsubst %/,%,$(SIGNOFF_RUN)))
LOOP_REPORT ?= $(dir $(patsubst %/,%,$(SIGNOFF_RUN)))loop-$(LOOP_NAME).rpt
LOOP_LOG = $(basename $(LOOP_REPORT)).log

.PHONY: loop-paths
loop-paths: $(LOOP_REPORT)
	@grep -h -E "^(macro|probe pointer|any) start" $(LOOP_LOG)

# the report is kept beside the run folder, because sign-off empties that folder when it starts
$(LOOP_REPORT): scripts/loop_paths.tcl $(LOOP_SDC) $(addprefix $(SIGNOFF_RUN)/,layout/final.odb parasitics/SS.spef \
		timing/func/SS/sta.tcl timing/func/SS/sta.tsv)
	@LOOP_RUN=$(SIGNOFF_RUN) LOOP_REPORT=$@ LOOP_SDC="$(LOOP_SDC)" openroad -no_splash -threads 2 -exit \
		scripts/loop_paths.tcl > $(LOOP_LOG) 2>&1 || { rm -f $@; tail -n 3 $(LOOP_LOG); exit 1; }
