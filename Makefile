MIRROR_DEPTH ?= 2
TOOL_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

# a speed grade other than the 900 MHz one builds into a folder of its own, with the core
# period of constraints/grade_GRADE.sdc and the layout settings of flow/grade_GRADE.tcl; the
# compact derivative keeps the 900 MHz constraints and takes the layout settings of flow/compact.tcl
# stepping B0 of the 900 MHz block builds like a grade, into build/b0, from a copy of the sources
# with the A1 and B0 patches applied (tools/b0.mk); its revision takes the poison patches first
GRADES := 900mhz 1ghz compact b0
GRADE ?=
BUILD_DIR := build$(if $(GRADE),/$(GRADE))
LEVEL := wpq$(if $(GRADE),_$(GRADE))
POISON_LEVEL := $(if $(filter b0,$(GRADE)),wpq_poison_b0,$(LEVEL)_poison)
STEPPING_PATCHES := $(if $(filter b0,$(GRADE)),eco/a1/rtl.patch eco/a1/tb.patch $(wildcard eco/b0/*.patch))
STEPPING_SRC := $(if $(filter b0,$(GRADE)),$(BUILD_DIR)/src)
SYNTH_FILE_LIST := $(if $(STEPPING_SRC),$(STEPPING_SRC)/files.f,rtl/files.f)
GRADE_SETTINGS := $(if $(GRADE),$(firstword $(wildcard flow/grade_$(GRADE).tcl flow/$(GRADE).tcl)))
GRADE_SDC := $(if $(GRADE),$(wildcard constraints/grade_$(GRADE).sdc))
CLK_PERIOD := $(if $(GRADE_SDC),$(shell sed -n 's/^set core_period //p' $(GRADE_SDC)),1111)
export GRADE_SETTINGS

NETLIST ?= $(BUILD_DIR)/synth/wpq.v
SDC ?= $(if $(GRADE_SDC),$(BUILD_DIR)/wpq.sdc,constraints/wpq.sdc)
FLOW_DIR ?= $(BUILD_DIR)/flow
POISON_DIR ?= $(BUILD_DIR)/eco/poison

.PHONY: all ci floorplan pdn place cts route finish views level-views poison-views picture pictures \
	poison-sources FORCE check-floorplan check-floorplan-bad check-floorplan-compact-bad check-targets-compact-bad cell-classes signoff signoff-levels \
	signoff-base signoff-poison check-own-poison model clean $(addprefix views-,$(GRADES)) \
	$(addprefix signoff-,$(GRADES))

all: views

include $(wildcard tools/*.mk)
include scripts/loop_paths.mk
include scripts/macro_clocks.mk
include scripts/meta_paths.mk
include tests/formal/formal.mk

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing"; exit 1
endif

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/final.gds
level-views: $(FLOW_DIR)/views/done
picture: $(FLOW_DIR)/layout.png
pictures: $(FLOW_DIR)/floorplan.png $(FLOW_DIR)/layout.png

# the floorplan picture reads placement and pins only, so any placed DEF serves
$(FLOW_DIR)/floorplan.png: $(PICTURE_DEF) flow/picture_floorplan.py
	@mkdir -p $(@D)
	DEF=$(PICTURE_DEF) IMAGE=$(abspath $@) PLATFORM_DIR=$(ASAP7_PLATFORM) \
		$(KLAYOUT_TOOL) -zz -r flow/picture_floorplan.py > $(FLOW_DIR)/picture_floorplan.log 2>&1 || \
		{ rm -f $@; tail -20 $(FLOW_DIR)/picture_floorplan.log; exit 1; }

# the grade's constraints, its period ahead of the common file
ifneq ($(GRADE_SDC),)
$(SDC): FORCE
	@mkdir -p $(@D)
	@cat constraints/grade_$(GRADE).sdc constraints/wpq.sdc > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endif

# poison revision: the frozen sources with the revision's patches applied to a copy
POISON_PATCHES := $(wildcard eco/poison/*.patch) $(STEPPING_PATCHES)

poison-sources: $(POISON_DIR)/sources.sha256

$(POISON_DIR)/sources.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/* tb/* $(POISON_PATCHES) > $@.new
	@if cmp -s $@.new $@ && [ -d $(POISON_DIR)/rtl ]; then rm -f $@.new; else \
		rm -rf $(POISON_DIR)/rtl $(POISON_DIR)/tb && cp -r rtl tb $(POISON_DIR)/ && \
		for p in $(POISON_PATCHES); do patch -s -p1 -d $(POISON_DIR) < $$p || exit 1; done && \
		mv $@.new $@ && echo "poison-sources: $(POISON_PATCHES) applied in $(POISON_DIR)"; fi

FORCE:

# views of both revisions of every grade, or of one grade (views-1ghz)
grade_make = $(MAKE) GRADE=$(filter-out 900mhz,$(1))

views:
	$(foreach grade,$(GRADES),$(call grade_make,$(grade)) mend-views &&) true
	$(MAKE) a1-views

$(addprefix views-,$(GRADES)): views-%:
	$(call grade_make,$*) mend-views

poison-views: level-views poison-sources
	$(MAKE) eco
	$(MAKE) level-views FLOW_DIR=$(POISON_DIR)/flow

# the whole sign-off of both revisions of every grade, or of one grade (signoff-1ghz), and
# the project's own checks on each level, which all run even when one fails; SIGNOFF_ARGS
# takes --record or --release. Every level's design and bench are the mended copies of its
# sources (design*.json), so each sign-off target writes them first (mend-sources)
SIGNOFF_ARGS ?=

signoff:
	status=0; $(foreach grade,$(GRADES),$(MAKE) signoff-$(grade) || status=1;) $(MAKE) signoff-a1 || status=1; exit $$status

# a faster grade is a drop-in for the 900 MHz block, and its sign-off compares the two layouts
signoff-900mhz:
	$(call grade_make,900mhz) signoff-levels

signoff-1ghz:
	$(call grade_make,900mhz) level-views
	$(call grade_make,1ghz) signoff-levels

# the derivative keeps the ports' edges and order of the 900 MHz block, and its sign-off
# compares the two layouts
signoff-compact:
	$(call grade_make,900mhz) level-views
	$(call grade_make,compact) signoff-levels

signoff-levels:
	status=0; $(MAKE) signoff-base || status=1; $(MAKE) signoff-poison || status=1; exit $$status

signoff-base: mend-sources mend-views check-floorplan
	signoff run signoff/$(LEVEL).toml $(SIGNOFF_ARGS); status=$$?; $(MAKE) check-own-mend-base || status=1; exit $$status

# the own checks on the revision's netlists and layout, the floorplan taken from the base
check-own-poison:
	$(MAKE) check-scan-poison
	$(MAKE) check-four-state GATE_NETLIST=$(POISON_DIR)/synth/wpq.v CHECK_DIR=$(POISON_DIR)/checks
	$(MAKE) check-targets ROUTED_DEF=$(POISON_DIR)/flow/final.def FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
		ROUTED_SPEF=$(POISON_DIR)/flow/views/wpq_slow.spef CHECK_DIR=$(POISON_DIR)/checks
	$(MAKE) check-supply-wiring check-supply-wiring-bad
	$(MAKE) equivalence-poison

signoff-poison: mend-sources mend-views
	signoff run signoff/$(POISON_LEVEL).toml $(SIGNOFF_ARGS); status=$$?; $(MAKE) check-own-mend-poison || status=1; exit $$status

# stepping A1 of both 900 MHz revisions, on the A0 databases, and its own checks: the scan
# chains that it keeps, four states, the layout targets, equivalence, the masks it changes,
# the stage's refusal of a change that needs new registers, the A1 bench's bound missed by the
# A0 rtl and by mutants of the change, and the boundary against A0
signoff-a1:
	status=0; $(MAKE) signoff-a1-base || status=1; $(MAKE) signoff-a1-poison || status=1; \
		$(MAKE) a1-bench-on-a0 a1-mutants a1-mutants-bad a1-boundary a1-boundary-bad || status=1; exit $$status

signoff-a1-base: mend-sources a1-views a1-synth
	signoff run signoff/wpq_a1.toml $(SIGNOFF_ARGS); status=$$?; $(MAKE) check-own-a1-base || status=1; exit $$status

signoff-a1-poison: mend-sources a1-views a1-synth
	signoff run signoff/wpq_poison_a1.toml $(SIGNOFF_ARGS); status=$$?; $(MAKE) check-own-a1-poison || status=1; exit $$status

check-own-a1-base check-own-a1-poison: check-own-a1-%:
	$(MAKE) check-scan ROUTED_NETLIST=$(A1_$*_DIR)/flow/final.v CHECK_DIR=$(A1_$*_DIR)/checks
	$(MAKE) check-four-state GATE_NETLIST=$(A1_$*_DIR)/synth/wpq.v CHECK_DIR=$(A1_$*_DIR)/checks
	$(MAKE) check-targets ROUTED_DEF=$(A1_$*_DIR)/flow/final.def FLOORPLAN_DEF=build/flow/1_floorplan.def \
		ROUTED_SPEF=$(A1_$*_DIR)/flow/views/wpq_slow.spef CHECK_DIR=$(A1_$*_DIR)/checks
	$(call a1_make,$*) equivalence-poison
	$(MAKE) a1-masks-$*
	$(MAKE) metal-eco-refusal

clean:
	rm -rf $(BUILD_DIR)/synth $(FLOW_DIR) $(POISON_DIR) $(BUILD_DIR)/mend/base $(BUILD_DIR)/mend/poison build/signoff/$(LEVEL) build/signoff/$(POISON_LEVEL)

LAYOUT_SETTINGS = flow/settings.tcl $(GRADE_SETTINGS)

check-floorplan: export DERIVATIVE = $(filter compact,$(GRADE))
check-floorplan: $(FLOW_DIR)/1_floorplan.def $(FLOW_DIR)/3_place.def
	@$(call floorplan_check,$(FLOW_DIR)/1_floorplan.def,utilization,$(LAYOUT_SETTINGS),$(FLOW_DIR)/check_floorplan_1.log)
	@$(call floorplan_check,$(FLOW_DIR)/3_place.def,keepouts pins macros chains layers,$(LAYOUT_SETTINGS),$(FLOW_DIR)/check_floorplan_3.log)

# instances of the routed layout by the step that made them
cell-classes: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/reports
	@LAYOUT=$< REPORT=$(FLOW_DIR)/reports/cell_classes.txt SETTINGS=flow/settings.tcl \
		$(OPENROAD_CMD) scripts/cell_classes.tcl > $(FLOW_DIR)/reports/cell_classes.log 2>&1; status=$$?; \
		grep -v -E "^\[(INFO|WARNING)" $(FLOW_DIR)/reports/cell_classes.log; exit $$status

# the check must refuse a host pin on the east edge
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@if $(call floorplan_check,tests/cases/host_pin_east.def,pins,flow/settings.tcl,$(FLOW_DIR)/check_floorplan_bad.log); then \
		echo "check-floorplan-bad: the check passed a host pin on the east edge"; exit 1; fi
	@grep -q "FAIL pins: port hw_valid" $(FLOW_DIR)/check_floorplan_bad.log
	@echo "check-floorplan-bad: refused as it should be"

# the derivative's targets must refuse the 900 MHz floorplan, whose utilization is 53%
check-floorplan-compact-bad: export DERIVATIVE = compact
check-floorplan-compact-bad: build/flow/1_floorplan.def
	@mkdir -p $(FLOW_DIR)
	@if $(call floorplan_check,build/flow/1_floorplan.def,utilization,flow/settings.tcl flow/compact.tcl,$(FLOW_DIR)/check_floorplan_compact_bad.log); then \
		echo "check-floorplan-compact-bad: the derivative's check passed the 900 MHz floorplan"; exit 1; fi
	@grep -q "FAIL utilization: .*, target 65%" $(FLOW_DIR)/check_floorplan_compact_bad.log
	@echo "check-floorplan-compact-bad: refused as it should be"

check-targets: export DERIVATIVE = $(filter compact,$(GRADE))

# the derivative's utilization target must refuse the 900 MHz floorplan
check-targets-compact-bad: build/flow/1_floorplan.def build/flow/3_place.def
	@mkdir -p $(FLOW_DIR)
	@if DERIVATIVE=compact CHECKS=utilization FINAL_DEF=build/flow/3_place.def FLOORPLAN_DEF=build/flow/1_floorplan.def $(TARGETS_CMD) \
		> $(FLOW_DIR)/check_targets_compact_bad.log 2>&1; then \
		echo "check-targets-compact-bad: the derivative's target check passed the 900 MHz floorplan"; exit 1; fi
	@grep -q "^FAIL utilization: .*, target 65%" $(FLOW_DIR)/check_targets_compact_bad.log
	@echo "check-targets-compact-bad: refused as it should be"

# landing checks: function of both revisions and of the A1 and B0 poison revisions, whose
# sources hold all their patches, the flow through placement, equivalence of the placed
# netlist, constraints and taps on the placed layout, and the floorplan targets; the
# derivative synthesizes the 900 MHz rtl with the 900 MHz constraints, so the landing checks
# place that netlist rather than synthesize it again
CI_OUT ?= build/ci

# the groups share no folder, so they run side by side; the compact derivative places the
# 900 MHz netlist and reads its floorplan, so it follows that group
CI_JOBS ?= 4
CI_GROUPS := ci-function ci-revisions ci-900 ci-1ghz ci-compact ci-b0 ci-proofs

.PHONY: ci $(CI_GROUPS)

ci:
	$(MAKE) --no-print-directory mend-sources
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target $(CI_GROUPS)
	@echo "ci: all landing checks passed"

ci-function:
	signoff run signoff/wpq.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) mend-tests mend-tests-bad mend-tests-release-bad

ci-revisions:
	$(MAKE) poison-sources
	signoff run signoff/wpq_poison.toml --only design,bench --out $(CI_OUT)/poison
	$(MAKE) a1-sources
	signoff run signoff/wpq_poison_a1.toml --only design,bench --out $(CI_OUT)/poison-a1

ci-900:
	$(MAKE) place
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_DIR)/3_place.v EQ_NAME=place
	signoff run signoff/wpq.toml --early $(FLOW_DIR)/3_place.def --out $(CI_OUT)/early

ci-1ghz:
	$(call grade_make,1ghz) place check-floorplan
	signoff run signoff/wpq_1ghz.toml --early build/1ghz/flow/3_place.def --out $(CI_OUT)/early-1ghz

ci-compact: ci-900
	$(call grade_make,compact) place check-floorplan check-floorplan-compact-bad check-targets-compact-bad \
		NETLIST=build/synth/wpq.v
	signoff run signoff/wpq_compact.toml --early build/compact/flow/3_place.def --out $(CI_OUT)/early-compact

# stepping B0: design and bench of the revision's copy (poison, A1 and B0 patches), and the
# base's placement with the early check
ci-b0:
	$(MAKE) b0-sources
	signoff run signoff/wpq_poison_b0.toml --only design,bench --out $(CI_OUT)/poison-b0
	$(call grade_make,b0) place check-floorplan
	signoff run signoff/wpq_b0.toml --early build/b0/flow/3_place.def --out $(CI_OUT)/early-b0

ci-proofs:
	$(MAKE) proof-reg-mutant-relation proof-reg-mutant-bad proof-crossing-env-bad
