POISON_DIR ?= build/eco/poison
ECO_DIR := $(POISON_DIR)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/wpq.v
# a stepping's patches may add files, so its copy's own list is read when the recipe runs
ECO_RTL = $(addprefix $(ECO_DIR)/,$(if $(STEPPING_SRC),$(shell grep -v '^\s*\(#\|$$\)' $(ECO_DIR)/rtl/files.f),$(SYNTH_RTL)))
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_BASE_DIR ?= $(BUILD_DIR)/flow
ECO_REVISION := poison
# names of the new cells and nets, which a later ECO on the revision must not repeat
ECO_PREFIX := eco
# whether the repair may buffer nets that the new cells load (flow/eco.tcl)
ECO_REPAIR_LOADS := 0
# a plan made on another layout that holds the same nets, taken over instead of planning anew
ECO_PLAN_FROM :=
# the base's operator choices, written by its synthesis (tools/synth.mk, read after this file)
ECO_LIKE := $(BUILD_DIR)/synth/choices.txt

ECO_ENV = PLATFORM_DIR=$(ASAP7_PLATFORM) FLOW_DIR=$(ECO_FLOW_DIR) THREADS=$(TOOL_THREADS) SDC=$(SDC) ECO_REPAIR_LOADS=$(ECO_REPAIR_LOADS) \
	BASE_ODB=$(ECO_BASE_DIR)/6_final.odb ECO_PATCH=$(ECO_FLOW_DIR)/patch.tcl

.PHONY: eco eco-synth eco-patch eco-place eco-route eco-sum equivalence-poison check-scan-poison \
	check-supply-wiring check-supply-wiring-bad

eco: $(ECO_FLOW_DIR)/final.gds
eco-synth: $(ECO_NETLIST)
eco-patch: $(ECO_FLOW_DIR)/patch.tcl
eco-place: $(ECO_FLOW_DIR)/eco_place.odb
eco-route: $(ECO_FLOW_DIR)/eco_route.odb

# synthesis of the patched copy, with the base's script and options, and built like the base
# by its operator choices, so that the logic the patch leaves keeps the base's form
$(ECO_SYNTH_DIR)/inputs.sha256: synth-sum $(ECO_DIR)/sources.sha256 $(ECO_LIKE)
	$(call synth_stamp,sha256sum $(ECO_RTL) $(SDC) tools/synth.tcl $(ECO_LIKE); \
		echo MIRROR_DEPTH=$(MIRROR_DEPTH); $(SYNTH_TOOL) --version)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	sed 's|^rtl/|$(ECO_DIR)/rtl/|' $(ECO_DIR)/rtl/files.f > $(ECO_SYNTH_DIR)/files.f
	$(SYNTH_TOOL) tools/synth.tcl out_dir=$(ECO_SYNTH_DIR) file_list=$(ECO_SYNTH_DIR)/files.f \
		mirror_depth=$(MIRROR_DEPTH) platform=$(ASAP7_PLATFORM) threads=$(TOOL_THREADS) sdc=$(SDC) \
		like=$(ECO_LIKE) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@cat $(ECO_SYNTH_DIR)/vt_share.txt
	@grep -h "FLOW-063" $(ECO_SYNTH_DIR)/synth.log

# the edits, planned on the routed base's netlist
define eco_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(ECO_FLOW_DIR)/patch.sha256: eco-sum $(ECO_NETLIST)
	$(call eco_stamp,scripts/eco_patch.py $(ECO_BASE_DIR)/final.v $(ECO_NETLIST) $(if $(ECO_PLAN_FROM),scripts/eco_replay.py $(ECO_PLAN_FROM)),python3 --version; echo $(ECO_PREFIX))

$(ECO_FLOW_DIR)/patch.tcl $(ECO_FLOW_DIR)/register_names.txt &: $(ECO_FLOW_DIR)/patch.sha256
ifneq ($(ECO_PLAN_FROM),)
	python3 scripts/eco_replay.py --plan $(ECO_PLAN_FROM) --routed $(ECO_BASE_DIR)/final.v --prefix $(ECO_PREFIX) \
		--out $(ECO_FLOW_DIR)/patch.tcl --names $(ECO_FLOW_DIR)/register_names.txt > $(ECO_FLOW_DIR)/patch.log 2>&1 || \
		{ rm -f $(ECO_FLOW_DIR)/patch.tcl; tail -20 $(ECO_FLOW_DIR)/patch.log; exit 1; }
	@grep "^eco_replay:" $(ECO_FLOW_DIR)/patch.log
else
	python3 scripts/eco_patch.py --routed $(ECO_BASE_DIR)/final.v --netlist $(ECO_NETLIST) \
		--platform $(ASAP7_PLATFORM) --revision $(ECO_REVISION) --prefix $(ECO_PREFIX) --out $(ECO_FLOW_DIR)/patch.tcl \
		--names $(ECO_FLOW_DIR)/register_names.txt > $(ECO_FLOW_DIR)/patch.log 2>&1 || \
		{ rm -f $(ECO_FLOW_DIR)/patch.tcl; tail -20 $(ECO_FLOW_DIR)/patch.log; exit 1; }
	@grep "^eco_patch:" $(ECO_FLOW_DIR)/patch.log
endif

# layout stages, each from the database the one before saved
define eco_run
	@mkdir -p $(ECO_FLOW_DIR)/reports
	$(ECO_ENV) $(PNR_TOOL) -exit flow/$(1).tcl > $(ECO_FLOW_DIR)/$(1).log 2>&1 || \
		{ rm -f $@; grep -i "error" $(ECO_FLOW_DIR)/$(1).log | tail -20; exit 1; }
endef

$(ECO_FLOW_DIR)/eco_place.sha256: eco-sum $(ECO_FLOW_DIR)/patch.tcl
	$(call eco_stamp,$(PNR_COMMON) flow/eco.tcl $(ECO_FLOW_DIR)/patch.tcl $(ECO_BASE_DIR)/6_final.odb $(SDC),$(PNR_TOOL) -version; echo ECO_REPAIR_LOADS=$(ECO_REPAIR_LOADS))

$(ECO_FLOW_DIR)/eco_place.odb: $(ECO_FLOW_DIR)/eco_place.sha256
	$(call eco_run,eco)
	@grep -E "^eco: (cells|scan chains)" $(ECO_FLOW_DIR)/eco.log

$(ECO_FLOW_DIR)/eco_route.sha256: eco-sum $(ECO_FLOW_DIR)/eco_place.odb
	$(call eco_stamp,$(PNR_COMMON) flow/eco_route.tcl $(ECO_FLOW_DIR)/eco_place.odb $(SDC),$(PNR_TOOL) -version)

$(ECO_FLOW_DIR)/eco_route.odb: $(ECO_FLOW_DIR)/eco_route.sha256
	$(call eco_run,eco_route)

# a make call that points FLOW_DIR at the revision, as its views do, has the base's stage rules
# for these names, and the revision's database is then taken as it stands
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))
$(ECO_FLOW_DIR)/eco_finish.sha256: eco-sum $(ECO_FLOW_DIR)/eco_route.odb
	$(call eco_stamp,$(PNR_COMMON) flow/eco_finish.tcl $(ECO_FLOW_DIR)/eco_route.odb $(SDC),$(PNR_TOOL) -version)

$(ECO_FLOW_DIR)/6_final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.v &: $(ECO_FLOW_DIR)/eco_finish.sha256
	$(call eco_run,eco_finish)

$(ECO_FLOW_DIR)/final_gds.sha256: eco-sum $(ECO_FLOW_DIR)/final.def
	$(call gds_stamp,$(ECO_FLOW_DIR)/final.def)

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final_gds.sha256
	DEF=$(ECO_FLOW_DIR)/final.def GDS=$@ PLATFORM_DIR=$(ASAP7_PLATFORM) \
		$(KLAYOUT_TOOL) -zz -r flow/merge_gds.py > $(ECO_FLOW_DIR)/merge_gds.log 2>&1 || \
		{ rm -f $@; tail -20 $(ECO_FLOW_DIR)/merge_gds.log; exit 1; }
endif

# equivalence of the revision's routed netlist with the patched rtl; registers of the base
# whose bit moved in the patched rtl are compared under the rtl's names, from the patch's list
ECO_EQ_NAME := eq-final
ECO_EQ_DIR := $(ECO_SYNTH_DIR)/$(ECO_EQ_NAME)
ECO_EQ_NETLIST ?= $(ECO_FLOW_DIR)/final.v
ECO_NAMES := $(ECO_FLOW_DIR)/register_names.txt
ECO_RENAME = perl -e 'open(my $$list, "<", shift) or die "no name list\n"; \
	while (<$$list>) { my ($$old, $$new) = split; $$name{$$old} = $$new; } \
	while (<>) { s/\\(\S+) /"\\" . ($$name{$$1} \/\/ $$1) . " "/ge; print; }'

equivalence-poison: $(ECO_EQ_DIR)/passed

$(ECO_EQ_DIR)/inputs.sha256: synth-sum | $(ECO_EQ_NETLIST) $(ECO_NETLIST) $(ECO_NAMES)
	$(call synth_stamp,sha256sum $(ECO_EQ_NETLIST) $(ECO_NAMES) $(ECO_SYNTH_DIR)/files.f $(ECO_RTL) tools/eqcheck.yaml; \
		echo MIRROR_DEPTH=$(MIRROR_DEPTH); $(SYNTH_TOOL) --version; $(EQCHECK_TOOL) --version)

# as for the base, eqcheck runs in the real synthesis folder with its inputs one level down
$(ECO_EQ_DIR)/passed: $(ECO_EQ_DIR)/inputs.sha256
	rm -f $@
	$(SYNTH_TOOL) ref --top wpq -G MIRROR_DEPTH=$(MIRROR_DEPTH) $(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
		--remove-port scan_out --threads $(TOOL_THREADS) -f $(ECO_SYNTH_DIR)/files.f -o $(@D)/ref.v \
		> $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(EQ_STRIP) $(ECO_EQ_NETLIST) | $(ECO_RENAME) $(ECO_NAMES) > $(@D)/wpq.v
	sed -e 's|@DIR@|$(ECO_EQ_NAME)|g' -e 's|@THREADS@|$(TOOL_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		tools/eqcheck.yaml > $(@D)/job.yaml
	cd "$$(realpath $(ECO_SYNTH_DIR))" && $(EQCHECK_TOOL) --config $(ECO_EQ_NAME)/job.yaml \
		> $(ECO_EQ_NAME)/eqcheck.txt 2>&1 || { tail -20 $(ECO_EQ_NAME)/eqcheck.txt; exit 1; }
	@grep Verdict $(@D)/eqcheck.txt
	touch $@

# the scan shift through every chain of the revision
check-scan-poison: $(ECO_FLOW_DIR)/final.v
	$(MAKE) --no-print-directory check-scan ROUTED_NETLIST=$(ECO_FLOW_DIR)/final.v CHECK_DIR=$(ECO_DIR)/checks

# supply wiring of the revision against the base's
SUPPLY_CHECK = python3 scripts/check_supply_wiring.py

check-supply-wiring: $(ECO_FLOW_DIR)/final.def
	$(SUPPLY_CHECK) $(ECO_BASE_DIR)/final.def $(ECO_FLOW_DIR)/final.def

# the check must refuse a moved strap and a missing via
check-supply-wiring-bad: $(ECO_FLOW_DIR)/final.def
	@mkdir -p $(ECO_DIR)/checks/supply_bad
	python3 tests/cases/supply_wiring_faults.py $(ECO_FLOW_DIR)/final.def $(ECO_DIR)/checks/supply_bad/final.def
	@if $(SUPPLY_CHECK) $(ECO_BASE_DIR)/final.def $(ECO_DIR)/checks/supply_bad/final.def \
		> $(ECO_DIR)/checks/supply_bad/check.log 2>&1; then \
		echo "check-supply-wiring-bad: the check passed a moved strap and a missing via"; exit 1; fi
	@grep "^FAIL" $(ECO_DIR)/checks/supply_bad/check.log
	@echo "check-supply-wiring-bad: refused as it should be"
