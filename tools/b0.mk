# stepping B0: an all-layer stepping of both 900 MHz revisions with the macro clocks gated. It
# builds like a grade (GRADE=b0, folder build/b0) from a copy of the sources with the A1 and B0
# patches applied; its poison revision is the ECO on the routed B0 base, from a copy with the
# poison, A1 and B0 patches applied (Makefile)
B0_DIR := build/b0
b0_make = $(MAKE) --no-print-directory GRADE=b0

.PHONY: b0 b0-sources signoff-b0

b0:
	$(b0_make) finish eco

b0-sources:
	$(b0_make) $(B0_DIR)/src/files.f poison-sources

# the base's copy of the sources, and its file list with paths from the project's root
ifneq ($(STEPPING_SRC),)
$(STEPPING_SRC)/sources.sha256: FORCE
	$(MAKE) --no-print-directory GRADE= POISON_DIR=$(STEPPING_SRC) POISON_PATCHES="$(STEPPING_PATCHES)" poison-sources

$(STEPPING_SRC)/files.f: $(STEPPING_SRC)/sources.sha256
	sed 's|^rtl/|$(STEPPING_SRC)/rtl/|' $(STEPPING_SRC)/rtl/files.f > $@
endif

# both levels of the stepping, each against the routed 900 MHz base that its drop-in table names
signoff-b0:
	$(call grade_make,900mhz) level-views
	status=0; $(call grade_make,b0) signoff-levels || status=1; $(MAKE) check-own-b0 || status=1; exit $$status

# power by group of both B0 levels beside A0's, each from a sign-off run on the workload
B0_A0_POWER := $(B0_DIR)/a0-power

.PHONY: b0-power-groups b0-boundary b0-boundary-bad check-own-b0

$(B0_A0_POWER)/report.json: build/mend/base/flow/final.def | mend-sources
	signoff run signoff/wpq.toml --only power --out $(B0_A0_POWER) > $(B0_DIR)/a0-power.log 2>&1 || \
		{ tail -5 $(B0_DIR)/a0-power.log; exit 1; }

b0-power-groups: $(B0_A0_POWER)/report.json
	python3 scripts/power_groups.py $(B0_A0_POWER) build/signoff/wpq_b0 build/signoff/wpq_poison_b0 \
		--names wpq,wpq_b0,wpq_poison_b0

# the boundary against A0: the same pins and outline, and the obstructions that differ by layer
b0-boundary:
	$(call grade_make,900mhz) mend-views
	$(b0_make) mend-views
	python3 scripts/lef_compare.py build/mend/base/flow/views/wpq.lef $(B0_DIR)/mend/base/flow/views/wpq.lef
	python3 scripts/lef_compare.py build/mend/base/flow/views/wpq.lef $(B0_DIR)/mend/poison/flow/views/wpq.lef

# the comparison must refuse an abstract with one pin moved
b0-boundary-bad: b0-boundary
	@mkdir -p $(B0_DIR)/checks
	perl -0pe 's/(  PIN clk\n.*?RECT  )([0-9.]+)/$$1 . ($$2 + 0.1)/se' $(B0_DIR)/mend/base/flow/views/wpq.lef > $(B0_DIR)/checks/moved_pin.lef
	@if python3 scripts/lef_compare.py $(B0_DIR)/mend/base/flow/views/wpq.lef $(B0_DIR)/checks/moved_pin.lef; then \
		echo "b0-boundary-bad: the comparison passed a moved pin"; exit 1; fi
	@echo "b0-boundary-bad: refused as it should be"

# the stepping's own checks on the sign-off runs of both levels: macro clocks and gates, the
# paths from the metadata read data, the boundary, power by group, the enables' duty, the
# mutants and the own enable check, each with its bad case
check-own-b0:
	status=0; \
	$(MAKE) macro-clocks macro-clocks-bad meta-paths meta-paths-bad SIGNOFF_RUN=build/signoff/wpq_b0 MACRO_GATES=22 || status=1; \
	$(MAKE) macro-clocks meta-paths SIGNOFF_RUN=build/signoff/wpq_poison_b0 MACRO_GATES=22 || status=1; \
	$(MAKE) b0-boundary b0-boundary-bad b0-power-groups b0-duty b0-duty-bad b0-enable-check b0-mutants b0-mutants-bad mend-replay-bad || status=1; \
	exit $$status
