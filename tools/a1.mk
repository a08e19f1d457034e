# stepping A1: a metal-only change of both 900 MHz revisions, each on its mended routed A0 database;
# its sources, synthesis and equivalence reuse the revision's rules with its own folder and patches
A1_DIR := build/mend/a1
A1_A0_BASE := build/mend/base/flow
A1_A0_POISON := build/mend/poison/flow
A1_POISON_DIR := $(A1_DIR)/poison
A1_base_DIR := $(A1_DIR)
A1_poison_DIR := $(A1_POISON_DIR)
A1_PATCHES := eco/a1/rtl.patch eco/a1/tb.patch eco/mend/rtl.patch
A1_POISON_PATCHES := $(wildcard eco/poison/*.patch) $(A1_PATCHES)
A1_EDIT := eco/a1/metal.tcl
A1_REFUSAL_DIR := $(A1_DIR)/refusal

# the stepping renames no register, so equivalence takes no name list from a planner
a1_make = $(MAKE) --no-print-directory ECO_NAMES=/dev/null $(if $(filter poison,$(1)),POISON_DIR=$(A1_POISON_DIR) \
	POISON_PATCHES="$(A1_POISON_PATCHES)" FLOW_DIR=$(A1_POISON_DIR)/flow,POISON_DIR=$(A1_DIR) \
	POISON_PATCHES="$(A1_PATCHES)" FLOW_DIR=$(A1_DIR)/flow)

.PHONY: a1-bench-on-a0 a1-mutants a1-mutants-bad a1-paths a1 a1-sources a1-synth a1-views a1-sum a1-legs a1-masks a1-masks-base a1-masks-poison a1-boundary a1-boundary-bad metal-eco-refusal equivalence-a1 check-own-a1 \
	signoff-a1 signoff-a1-base signoff-a1-poison

a1:
	$(MAKE) --no-print-directory GRADE= mend
	$(MAKE) --no-print-directory $(A1_DIR)/flow/final.gds $(A1_POISON_DIR)/flow/final.gds

a1-sources:
	$(call a1_make,base) poison-sources
	$(call a1_make,poison) poison-sources

a1-synth:
	$(call a1_make,base) eco-synth
	$(call a1_make,poison) eco-synth

a1-views: a1
	$(call a1_make,base) level-views
	$(call a1_make,poison) level-views

# the edit and the routing of its nets, the splice of those nets into the A0 DEF, and the
# database, netlist and timing of the result; each stage reruns when its inputs' content changes
define metal_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(PNR_TOOL) -version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

METAL_COMMON := flow/load.tcl flow/settings.tcl constraints/wpq.sdc

define metal_level
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(1)/flow))
$(1)/flow/metal_eco.sha256: a1-sum $(2)/final.def
	$$(call metal_stamp,$(METAL_COMMON) flow/metal_eco.tcl $(A1_EDIT) $(2)/final.def)

$(1)/flow/metal_route.def $(1)/flow/metal_nets.txt &: $(1)/flow/metal_eco.sha256
	@mkdir -p $(1)/flow/reports
	PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(1)/flow THREADS=$(TOOL_THREADS) SDC=constraints/wpq.sdc \
		BASE_DEF=$(2)/final.def METAL_EDIT=$(A1_EDIT) $$(PNR_TOOL) -exit flow/metal_eco.tcl \
		> $(1)/flow/metal_eco.log 2>&1 || { rm -f $(1)/flow/metal_route.def; grep "metal_eco:\|ERROR" $(1)/flow/metal_eco.log; exit 1; }
	@grep "^metal_eco:" $(1)/flow/metal_eco.log
	@cat $(1)/flow/reports/metal_edit.txt

$(1)/flow/metal_splice.sha256: a1-sum $(1)/flow/metal_route.def
	$$(call metal_stamp,scripts/def_splice.py $(2)/final.def $(1)/flow/metal_route.def $(1)/flow/metal_nets.txt)

$(1)/flow/metal_splice.def: $(1)/flow/metal_splice.sha256
	python3 scripts/def_splice.py $(2)/final.def $(1)/flow/metal_route.def $(1)/flow/metal_nets.txt $$@

$(1)/flow/metal_finish.sha256: a1-sum $(1)/flow/metal_splice.def
	$$(call metal_stamp,$(METAL_COMMON) flow/metal_eco_finish.tcl $(1)/flow/metal_splice.def)

$(1)/flow/6_final.odb $(1)/flow/final.def $(1)/flow/final.v &: $(1)/flow/metal_finish.sha256
	PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(1)/flow THREADS=$(TOOL_THREADS) SDC=constraints/wpq.sdc \
		$$(PNR_TOOL) -exit flow/metal_eco_finish.tcl > $(1)/flow/metal_finish.log 2>&1 || \
		{ rm -f $(1)/flow/6_final.odb; grep -i error $(1)/flow/metal_finish.log | tail -20; exit 1; }

$(1)/flow/final_gds.sha256: a1-sum $(1)/flow/final.def
	$$(call gds_stamp,$(1)/flow/final.def)

$(1)/flow/final.gds: $(1)/flow/final_gds.sha256
	DEF=$(1)/flow/final.def GDS=$$@ PLATFORM_DIR=$(ASAP7_PLATFORM) \
		$$(KLAYOUT_TOOL) -zz -r flow/merge_gds.py > $(1)/flow/merge_gds.log 2>&1 || \
		{ rm -f $$@; tail -20 $(1)/flow/merge_gds.log; exit 1; }
endif
endef

$(eval $(call metal_level,$(A1_DIR),$(A1_A0_BASE)))
$(eval $(call metal_level,$(A1_POISON_DIR),$(A1_A0_POISON)))

# the legs between the change's cells and each spare group, on both A0 layouts before the edit
a1-legs: $(A1_A0_BASE)/final.def $(A1_A0_POISON)/final.def
	@mkdir -p $(A1_DIR)/legs/base $(A1_DIR)/legs/poison
	for level in base poison; do \
		def=$$(test $$level = base && echo $(A1_A0_BASE)/final.def || echo $(A1_A0_POISON)/final.def); \
		PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(A1_DIR)/legs/$$level THREADS=$(TOOL_THREADS) SDC=constraints/wpq.sdc \
			BASE_DEF=$$def REPORT=$(A1_DIR)/legs/legs_$$level.txt $(PNR_TOOL) -exit scripts/a1_legs.tcl \
			> $(A1_DIR)/legs/$$level/legs.log 2>&1 || { tail -5 $(A1_DIR)/legs/$$level/legs.log; exit 1; }; \
		echo "A0 $$level:"; cat $(A1_DIR)/legs/legs_$$level.txt; \
	done

# the masks of the stepping, from a layer-by-layer comparison of each A1 GDS with its A0 GDS;
# the base layers and everything above M5 must not differ
A1_FIXED_LAYERS := base,V5,M6,V6,M7,V7,M8,V8,M9
a1_base_A0_GDS := $(A1_A0_BASE)/final.gds
a1_poison_A0_GDS := $(A1_A0_POISON)/final.gds

a1-masks: a1-masks-base a1-masks-poison

a1-masks-base a1-masks-poison: a1-masks-%: a1 $(a1_base_A0_GDS) $(a1_poison_A0_GDS)
	@mkdir -p $(A1_$*_DIR)/masks
	GDS_A0=$(a1_$*_A0_GDS) GDS_A1=$(A1_$*_DIR)/flow/final.gds REPORT=$(A1_$*_DIR)/masks/gds_layers.txt \
		UNCHANGED_LAYERS=$(A1_FIXED_LAYERS) THREADS=$(TOOL_THREADS) PLATFORM_DIR=$(ASAP7_PLATFORM) \
		$(KLAYOUT_TOOL) -zz -r scripts/gds_layers.py > $(A1_$*_DIR)/masks/gds_layers.log 2>&1; status=$$?; \
		cat $(A1_$*_DIR)/masks/gds_layers.log; exit $$status

# the boundary against A0: the same pins and outline, and the obstructions that differ by layer
a1-boundary: a1-views
	$(MAKE) --no-print-directory mend-views
	python3 scripts/lef_compare.py $(A1_A0_BASE)/views/wpq.lef $(A1_DIR)/flow/views/wpq.lef
	python3 scripts/lef_compare.py $(A1_A0_POISON)/views/wpq.lef $(A1_POISON_DIR)/flow/views/wpq.lef

# the comparison must refuse an abstract with one pin moved
a1-boundary-bad: a1-views
	@mkdir -p $(A1_DIR)/checks
	perl -0pe 's/(  PIN clk\n.*?RECT  )([0-9.]+)/$$1 . ($$2 + 0.1)/se' $(A1_DIR)/flow/views/wpq.lef > $(A1_DIR)/checks/moved_pin.lef
	@if python3 scripts/lef_compare.py $(A1_DIR)/flow/views/wpq.lef $(A1_DIR)/checks/moved_pin.lef; then \
		echo "a1-boundary-bad: the comparison passed a moved pin"; exit 1; fi
	@echo "a1-boundary-bad: refused as it should be"

# setup, hold, slew and load of every changed net on the views' extracted wires
a1-paths: a1-views
	@for dir in $(A1_DIR) $(A1_POISON_DIR); do for corner in slow fast; do \
		PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$$dir/flow THREADS=$(TOOL_THREADS) SDC=constraints/wpq.sdc CORNER=$$corner \
			REPORT=$$dir/flow/reports/a1_paths_$$corner.txt $(PNR_TOOL) -exit scripts/a1_paths.tcl \
			> $$dir/flow/reports/a1_paths_$$corner.log 2>&1 || { tail -5 $$dir/flow/reports/a1_paths_$$corner.log; exit 1; }; \
		echo "$$dir, $$corner:"; cat $$dir/flow/reports/a1_paths_$$corner.txt; \
	done; done

# the A1 bench on the A0 rtl of each revision must miss the bound in the back-pressure cases
a1-bench-on-a0: mend-sources
	@mkdir -p $(A1_DIR)/a0_bench
	@for level in wpq wpq_poison; do \
		signoff run tests/cases/a0_backpressure/$$level.toml --only bench --out $(A1_DIR)/a0_bench/$$level \
			> $(A1_DIR)/a0_bench/$$level.log 2>&1; \
		grep -q "^FAIL  bench" $(A1_DIR)/a0_bench/$$level.log || \
			{ echo "a1-bench-on-a0: $$level did not fail the A1 bench"; tail -5 $(A1_DIR)/a0_bench/$$level.log; exit 1; }; \
		echo "$$level, A0 rtl:"; grep -h "^backpressure \|^FIGURE ack_wait" $(A1_DIR)/a0_bench/$$level/bench/run*.log; \
	done
	@echo "a1-bench-on-a0: both revisions' A0 rtl miss the bound, as they should"

# hand-made mutants of the stepping's RTL change, each of which one bench run must catch
a1-mutants: mend-sources
	python3 scripts/a1_mutants.py tests/cases/a1_mutants/mutants.txt $(MEND_SRC_DIR)/a1 $(A1_DIR)/mutants

# the mutant check must report a change that no run can see as a survivor
a1-mutants-bad: mend-sources
	@if python3 scripts/a1_mutants.py tests/cases/a1_mutants/no_change.txt $(MEND_SRC_DIR)/a1 $(A1_DIR)/mutants_bad; then \
		echo "a1-mutants-bad: an unchanged design passed as caught"; exit 1; fi
	@echo "a1-mutants-bad: refused as it should be"

# the stage must stop on the poison revision's patch, which needs new registers
metal-eco-refusal: build/eco/poison/flow/patch.tcl build/flow/final.def
	@mkdir -p $(A1_REFUSAL_DIR)/reports
	@if PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(A1_REFUSAL_DIR) THREADS=$(TOOL_THREADS) SDC=constraints/wpq.sdc \
		BASE_DEF=build/flow/final.def METAL_EDIT=build/eco/poison/flow/patch.tcl $(PNR_TOOL) -exit flow/metal_eco.tcl \
		> $(A1_REFUSAL_DIR)/metal_eco.log 2>&1; then \
		echo "metal-eco-refusal: the stage took the poison patch"; exit 1; fi
	@grep "^metal_eco: stopped: the patch needs [1-9][0-9]* new registers" $(A1_REFUSAL_DIR)/metal_eco.log | cut -c1-200
	@echo "metal-eco-refusal: refused as it should be"

# the routed netlists against the patched rtl
equivalence-a1: a1
	$(call a1_make,base) equivalence-poison
	$(call a1_make,poison) equivalence-poison
