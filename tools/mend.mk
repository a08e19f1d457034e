# the mend of the ready registers and of the power-fail checkpoint's wait: a patch applied last
# to a copy of every level's sources (eco/mend/rtl.patch)
MEND_PATCH := eco/mend/rtl.patch
MEND_SRC_DIR := build/mend/src
MEND_VARIANTS := a0 poison a1 poison_a1 b0 poison_b0
mend_patches_a0 :=
mend_patches_poison := $(wildcard eco/poison/*.patch)
mend_patches_a1 := eco/a1/rtl.patch eco/a1/tb.patch
mend_patches_poison_a1 := $(mend_patches_poison) $(mend_patches_a1)
mend_patches_b0 := $(mend_patches_a1) $(wildcard eco/b0/*.patch)
mend_patches_poison_b0 := $(mend_patches_poison) $(mend_patches_b0)

.PHONY: mend-sources

# a copy of each variant's sources with the mend, and its file list with paths from the root
mend-sources:
	@$(foreach variant,$(MEND_VARIANTS),$(MAKE) --no-print-directory GRADE= POISON_DIR=$(MEND_SRC_DIR)/$(variant) \
		POISON_PATCHES="$(mend_patches_$(variant)) $(MEND_PATCH)" poison-sources && \
		sed 's|^rtl/|$(MEND_SRC_DIR)/$(variant)/rtl/|' $(MEND_SRC_DIR)/$(variant)/rtl/files.f \
			> $(MEND_SRC_DIR)/$(variant)/files.f &&) true

# each level of a grade, derivative or stepping is mended by the ECO flow on its routed database:
# the base on the base's layout, the revision on the revision's
MEND_DIR := $(BUILD_DIR)/mend
mend_dir_base := $(MEND_DIR)/base
mend_dir_poison := $(MEND_DIR)/poison
mend_from_base := $(FLOW_DIR)
mend_from_poison := $(POISON_DIR)/flow
mend_sources_base := $(STEPPING_PATCHES)
mend_sources_poison = $(POISON_PATCHES)
# the revision's layout already holds the poison ECO's cells and nets, named eco_, and the
# base's, which the poison ECO left as they were around the mend; so the revision takes the
# base's plan over (scripts/eco_replay.py) and is proved like any ECO
mend_prefix_base := eco
mend_prefix_poison := mend
mend_plan_poison := $(mend_dir_base)/flow/patch.tcl

mend_make = $(MAKE) --no-print-directory ECO_REVISION=mend ECO_PREFIX=$(mend_prefix_$(1)) ECO_REPAIR_LOADS=1 POISON_DIR=$(mend_dir_$(1)) \
	ECO_BASE_DIR=$(mend_from_$(1)) ECO_PLAN_FROM=$(mend_plan_$(1)) POISON_PATCHES="$(mend_sources_$(1)) $(MEND_PATCH)"

.PHONY: mend mend-views mend-picture check-own-mend-base check-own-mend-poison mend-replay-bad

mend:
	$(MAKE) --no-print-directory finish eco
	$(call mend_make,base) eco
	$(call mend_make,poison) eco

mend-views: mend
	$(call mend_make,base) level-views FLOW_DIR=$(mend_dir_base)/flow
	$(call mend_make,poison) level-views FLOW_DIR=$(mend_dir_poison)/flow

# the routed layout of the mended base, drawn like the base's own picture; it reads the mended
# database as built, so make mend comes first
mend-picture:
	@test -s $(mend_dir_base)/flow/final.def || { echo "mend-picture: no $(mend_dir_base)/flow/final.def, run make mend"; exit 1; }
	DEF=$(mend_dir_base)/flow/final.def IMAGE=$(abspath $(mend_dir_base)/flow/layout.png) $(OPENROAD_CMD) flow/picture.tcl \
		> $(mend_dir_base)/flow/picture.log 2>&1 || { tail -20 $(mend_dir_base)/flow/picture.log; exit 1; }

# scan, four states, layout targets, supply wiring against the layout before the mend, and
# equivalence with the mended rtl
check-own-mend-base check-own-mend-poison: check-own-mend-%:
	$(call mend_make,$*) check-own-poison

# the take-over must refuse a plan whose nets the layout does not hold: B0's on the 900 MHz revision
mend-replay-bad:
	@mkdir -p build/mend/checks
	@if python3 scripts/eco_replay.py --plan build/b0/mend/base/flow/patch.tcl --routed build/eco/poison/flow/final.v \
		--prefix mend --out build/mend/checks/replay_bad.tcl > build/mend/checks/replay_bad.log 2>&1; then \
		echo "mend-replay-bad: B0's plan was taken over on the 900 MHz revision"; exit 1; fi
	@grep "^eco_replay: [1-9][0-9]* names of the plan do not hold" build/mend/checks/replay_bad.log
	@echo "mend-replay-bad: refused as it should be"
