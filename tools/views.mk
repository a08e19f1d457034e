VIEW_DIR = $(FLOW_DIR)/views
VIEW_CORNERS := slow fast
VIEW_FILES = wpq.gds wpq.lef wpq.v $(foreach corner,$(VIEW_CORNERS),wpq_$(corner).lib wpq_$(corner).spef wpq_$(corner).sdc \
	wpq_shift_$(corner).lib wpq_shift_$(corner).sdc)
VIEW_INPUTS = $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.gds flow/views.tcl flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS) \
	constraints/func.sdc constraints/shift.sdc $(SDC)

# the flow's own folder brings its stages up to date first, while a database copied or
# patched into another folder has no stage stamps and is taken as it stands
ifneq ($(wildcard $(FLOW_DIR)/6_final.odb),)
ifeq ($(wildcard $(FLOW_DIR)/6_final.sha256),)
VIEW_STAGES :=
endif
endif
VIEW_STAGES ?= $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.gds

.PHONY: view-sum

$(VIEW_DIR)/inputs.sha256: view-sum $(VIEW_STAGES)
	@mkdir -p $(@D)
	@{ sha256sum $(VIEW_INPUTS) && $(PNR_TOOL) -version; } > $@.new || \
		{ rm -f $@.new; echo "views: an input is missing in $(FLOW_DIR)"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# the models take each mode without the input drivers, which would count the slow
# library's buffer into every arc
# a corner's functional session runs ahead of its shift session, which reads back the
# parasitics that the first one writes
$(VIEW_DIR)/done: $(VIEW_DIR)/inputs.sha256
	rm -f $@ $(VIEW_DIR)/wpq*
	{ cat constraints/func.sdc; grep -v set_driving_cell $(SDC); } > $(@D)/func.sdc
	{ cat constraints/shift.sdc; grep -v set_driving_cell $(SDC); } > $(@D)/shift.sdc
	for corner in $(VIEW_CORNERS); do \
		$(PNR_ENV) CORNER=$$corner VIEW_MODE=func VIEW_SDC=$(@D)/func.sdc $(PNR_TOOL) -exit flow/views.tcl \
			> $(@D)/views_$$corner.log 2>&1 || { grep -i error $(@D)/views_$$corner.log | tail -20; exit 1; }; \
		$(PNR_ENV) CORNER=$$corner VIEW_MODE=shift VIEW_SDC=$(@D)/shift.sdc $(PNR_TOOL) -exit flow/views.tcl \
			> $(@D)/views_shift_$$corner.log 2>&1 || { grep -i error $(@D)/views_shift_$$corner.log | tail -20; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(@D)/wpq.gds
	@for file in $(VIEW_FILES); do \
		test -s $(@D)/$$file || { echo "views: $(@D)/$$file was not written"; exit 1; }; \
	done
	touch $@
