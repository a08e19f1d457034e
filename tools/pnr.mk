PNR_TOOL ?= laypnr
OPENROAD_TOOL ?= openroad
KLAYOUT_TOOL ?= klayout

PNR_ENV = PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(FLOW_DIR) THREADS=$(TOOL_THREADS) \
	NETLIST=$(NETLIST) SDC=$(SDC)
PNR_COMMON := flow/load.tcl flow/settings.tcl $(GRADE_SETTINGS) $(if $(GRADE),flow/pin_plan.tcl)
OPENROAD_CMD = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(ASAP7_PLATFORM) $(OPENROAD_TOOL) -no_splash -exit

# a stamp is rewritten only when the content it sums changes, so dates alone rebuild nothing
define pnr_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(PNR_TOOL) -version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

define pnr_run
	@mkdir -p $(FLOW_DIR)/reports
	$(PNR_ENV) $(PNR_TOOL) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || \
		{ rm -f $@; grep -i "error" $(FLOW_DIR)/$(1).log | tail -20; exit 1; }
endef

.PHONY: pnr-sum

$(FLOW_DIR)/1_floorplan.sha256: pnr-sum $(NETLIST)
	$(call pnr_stamp,$(PNR_COMMON) flow/floorplan.tcl flow/pin_order.tcl flow/scan_swap.tcl $(NETLIST) $(SDC))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.sha256
	$(call pnr_run,floorplan)

$(FLOW_DIR)/2_pdn.sha256: pnr-sum $(FLOW_DIR)/1_floorplan.odb
	$(call pnr_stamp,$(PNR_COMMON) flow/pdn.tcl $(FLOW_DIR)/1_floorplan.odb $(SDC))

$(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/2_pdn.def &: $(FLOW_DIR)/2_pdn.sha256
	$(call pnr_run,pdn)

$(FLOW_DIR)/3_place.sha256: pnr-sum $(FLOW_DIR)/2_pdn.odb
	$(call pnr_stamp,$(PNR_COMMON) flow/place.tcl flow/scan_stitch.tcl $(FLOW_DIR)/2_pdn.odb $(SDC))

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.sha256
	$(call pnr_run,place)

$(FLOW_DIR)/4_cts.sha256: pnr-sum $(FLOW_DIR)/3_place.odb
	$(call pnr_stamp,$(PNR_COMMON) flow/cts.tcl $(FLOW_DIR)/3_place.odb $(SDC))

$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.sha256
	$(call pnr_run,cts)

$(FLOW_DIR)/5_route.sha256: pnr-sum $(FLOW_DIR)/4_cts.odb
	$(call pnr_stamp,$(PNR_COMMON) flow/route.tcl $(FLOW_DIR)/4_cts.odb $(SDC))

$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def &: $(FLOW_DIR)/5_route.sha256
	$(call pnr_run,route)

$(FLOW_DIR)/6_final.sha256: pnr-sum $(FLOW_DIR)/5_route.odb
	$(call pnr_stamp,$(PNR_COMMON) flow/finish.tcl $(FLOW_DIR)/5_route.odb $(SDC))

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.def &: $(FLOW_DIR)/6_final.sha256
	$(call pnr_run,finish)

# the merged GDS carries the writer's dates, so it is merged again only when the DEF or the
# merge script changes, and the views that sum it stay as they are
define gds_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) flow/merge_gds.py; $(KLAYOUT_TOOL) -v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/final_gds.sha256: pnr-sum $(FLOW_DIR)/final.def
	$(call gds_stamp,$(FLOW_DIR)/final.def)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.sha256
	DEF=$(FLOW_DIR)/final.def GDS=$@ PLATFORM_DIR=$(ASAP7_PLATFORM) \
		$(KLAYOUT_TOOL) -zz -r flow/merge_gds.py > $(FLOW_DIR)/merge_gds.log 2>&1 || \
		{ rm -f $@; tail -20 $(FLOW_DIR)/merge_gds.log; exit 1; }

PICTURE_DEF ?= $(FLOW_DIR)/final.def
$(FLOW_DIR)/layout.png: $(PICTURE_DEF) flow/picture.tcl
	DEF=$(PICTURE_DEF) IMAGE=$(abspath $@) $(OPENROAD_CMD) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || \
		{ tail -20 $(FLOW_DIR)/picture.log; exit 1; }

FLOORPLAN_CHECK = $(OPENROAD_CMD) scripts/check_floorplan.tcl

define floorplan_check
	(DEF=$(1) CHECKS="$(2)" SETTINGS="$(3)" $(FLOORPLAN_CHECK) > $(4) 2>&1; status=$$?; \
		grep -E "^(pass|FAIL|check_floorplan)" $(4); exit $$status)
endef

# global-route use of the horizontal layers across the columns of the placed layout
USAGE_DIR ?= $(FLOW_DIR)/usage

.PHONY: route-usage
route-usage: $(FLOW_DIR)/3_place.odb
	@mkdir -p $(USAGE_DIR)
	$(PNR_ENV) PLACED_ODB=$< USAGE_DIR=$(USAGE_DIR) $(PNR_TOOL) -exit scripts/route_usage.tcl > $(USAGE_DIR)/usage.log 2>&1 || \
		{ grep -i "error" $(USAGE_DIR)/usage.log | tail -20; exit 1; }
	@tail -1 $(USAGE_DIR)/usage.log
