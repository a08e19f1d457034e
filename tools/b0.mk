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

$(B0_A0_POWER)/report.json: build/flow/final.def
	signoff run signoff/wpq.toml --only power --out $(B0_A0_POWER) > $(B0_DIR)/a0-power.log 2>&1 || \
		{ tail -5 $(B0_DIR)/a0-power.log; exit 1; }

b0-power-groups: $(B0_A0_POWER)/report.json
	python3 scripts/power_groups.py $(B0_A0_POWER) build/signoff/wpq_b0 $(B0_POISON_POWER)/run \
		--names wpq,wpq_b0,wpq_poison_b0

# the boundary against A0: the same pins and outline, and the obstructions that differ by layer
b0-boundary:
	$(call grade_make,900mhz) level-views
	$(b0_make) level-views poison-views
	python3 scripts/lef_compare.py build/flow/views/wpq.lef $(B0_DIR)/flow/views/wpq.lef
	python3 scripts/lef_compare.py build/flow/views/wpq.lef $(B0_DIR)/eco/poison/flow/views/wpq.lef

# the comparison must refuse an abstract with one pin moved
b0-boundary-bad: b0-boundary
	@mkdir -p $(B0_DIR)/checks
	perl -0pe 's/(  PIN clk\n.*?RECT  )([0-9.]+)/$$1 . ($$2 + 0.1)/se' $(B0_DIR)/flow/views/wpq.lef > $(B0_DIR)/checks/moved_pin.lef
	@if python3 scripts/lef_compare.py $(B0_DIR)/flow/views/wpq.lef $(B0_DIR)/checks/moved_pin.lef; then \
		echo "b0-boundary-bad: the comparison passed a moved pin"; exit 1; fi
	@echo "b0-boundary-bad: refused as it should be"

# the stepping's own checks on the sign-off runs of both levels: macro clocks and gates, the
# paths from the metadata read data, equivalence of the routed base, power by group, the
# enables' duty, the mutants and the own enable check, each with its bad case
check-own-b0:
	status=0; \
	$(MAKE) macro-clocks macro-clocks-bad meta-paths meta-paths-bad SIGNOFF_RUN=build/signoff/wpq_b0 MACRO_GATES=22 || status=1; \
	$(MAKE) macro-clocks meta-paths SIGNOFF_RUN=build/signoff/wpq_poison_b0 MACRO_GATES=22 || status=1; \
	$(b0_make) equivalence EQ_NETLIST=$(B0_DIR)/flow/final.v EQ_NAME=final || status=1; \
	$(MAKE) b0-boundary b0-boundary-bad b0-poison-power b0-poison-power-bad b0-power-groups b0-duty b0-duty-bad b0-enable-check b0-mutants b0-mutants-bad || status=1; \
	exit $$status

# the revision's power and static drop on its own workload run: the locked limits name the base's run
# (test=workload), which the revision's bench does not have, since each of its runs carries
# +poison for the revision's reference model; the configuration is the level's with that run
B0_POISON_POWER := $(B0_DIR)/poison-power

.PHONY: b0-poison-power b0-poison-power-bad

$(B0_POISON_POWER)/poison_workload.toml: signoff/wpq_poison_b0.toml signoff/wpq_poison_b0.limits.toml tools/b0.mk
	@mkdir -p $(@D)
	{ echo 'name = "poison_workload"'; grep '^design = ' signoff/wpq_poison_b0.toml; \
	  grep -v '^include' signoff/wpq_poison_b0.limits.toml | \
		sed 's/^workload = "test=workload"$$/workload = "test=workload,poison"/'; \
	  grep -v '^include\|^design = \|^\[power\]$$\|^workload = ' signoff/wpq_poison_b0.toml; } > $@
	grep -q '^workload = "test=workload,poison"$$' $@
	signoff validate $@

B0_POWER_GOAL ?= 115.0
b0_power_goal = python3 -c "import json, sys; value = json.load(open('$(B0_POISON_POWER)/run/report.json'))['checks']['power']['figures']['power_mw']['value']; \
	print(f'b0-poison-power: {value:.2f} mW on test=workload,poison, goal $(1) mW'); sys.exit(value > $(1))"

b0-poison-power: $(B0_POISON_POWER)/poison_workload.toml
	signoff run $< --only power,ir --out $(B0_POISON_POWER)/run > $(B0_POISON_POWER)/run.log 2>&1; \
		grep -E "^(PASS|FAIL|ERROR) +(power|ir)|^figures" $(B0_POISON_POWER)/run.log; \
		grep -q "^PASS  power" $(B0_POISON_POWER)/run.log && grep -q "^PASS  ir" $(B0_POISON_POWER)/run.log
	@$(call b0_power_goal,$(B0_POWER_GOAL))

# the comparison must refuse the same figure against a goal of 50 mW
b0-poison-power-bad:
	@out=$$($(call b0_power_goal,50.0) 2>&1); status=$$?; echo "$$out"; \
	echo "$$out" | grep -q "^b0-poison-power: [0-9.]* mW" || { echo "b0-poison-power-bad: no figure was read"; exit 1; }; \
	test $$status -ne 0 || { echo "b0-poison-power-bad: the figure passed a 50 mW goal"; exit 1; }
	@echo "b0-poison-power-bad: refused as it should be"
