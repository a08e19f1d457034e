SIM_TOOL ?= poppy
OPENROAD_TOOL ?= openroad
TOOL_THREADS ?= 8
FLOW_DIR ?= build/flow
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

CHECK_DIR := $(BUILD_DIR)/checks
CHECK_SEED ?= 1
CELL_MODEL_DIR := $(CHECK_DIR)/models
KIT_VERILOG := $(ASAP7_PLATFORM)/verilog
SRAM_MODELS := $(KIT_VERILOG)/fakeram_256x128.v $(KIT_VERILOG)/fakeram7_256x32.v
ROUTED_NETLIST ?= $(FLOW_DIR)/final.v
ROUTED_DEF ?= $(FLOW_DIR)/final.def
FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
ROUTED_SPEF ?= $(FLOW_DIR)/views/wpq_slow.spef
GATE_NETLIST ?= $(BUILD_DIR)/synth/wpq.v

SIM_CMD = $(SIM_TOOL) sim -nospecify --threads $(TOOL_THREADS) --seed $(CHECK_SEED)
TARGETS_CMD = SETTINGS=flow/settings.tcl CLK_PERIOD=$(CLK_PERIOD) PLATFORM_DIR=$(ASAP7_PLATFORM) \
	$(OPENROAD_TOOL) -no_splash -exit scripts/check_targets.tcl

.PHONY: check-own check-scan check-four-state check-targets \
	check-scan-bad check-four-state-bad check-targets-bad

check-own: check-scan check-four-state check-targets

# the kit models RVT cells alone, so the LVT and SLVT cells get renamed copies; the
# primitives that each copy repeats are guarded by the kit's own ifdefs
$(CELL_MODEL_DIR)/cells.f:
	@mkdir -p $(@D)
	@for file in $(KIT_VERILOG)/stdcell/asap7sc7p5t_*.v $(KIT_VERILOG)/stdcell/empty.v; do \
		for vt in R L SL; do \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file .v)_$$vt.v || exit 1; \
		done; \
	done
	@ls $(@D)/*_R.v $(@D)/*_L.v $(@D)/*_SL.v > $@

# scan shift: trace the chains, then shift through all of them
scan_run = mkdir -p $(2) && \
	(tclsh scripts/scan_chains.tcl $(1) $(2)/scan_chains.svh $(2)/chains.txt > $(2)/chains.log 2>&1; \
		status=$$?; cat $(2)/chains.log; exit $$status) && \
	cat $(CELL_MODEL_DIR)/cells.f > $(2)/files.f && \
	printf '%s\n' $(SRAM_MODELS) $(1) tests/scan_shift_tb.sv >> $(2)/files.f && \
	($(SIM_CMD) -I $(2) -f $(2)/files.f --top scan_shift_tb > $(2)/sim.log 2>&1; \
		status=$$?; grep "scan_shift_tb:" $(2)/sim.log; \
		test $$status -eq 0 && grep -q "^scan_shift_tb: PASS" $(2)/sim.log)

check-scan: $(CELL_MODEL_DIR)/cells.f
	$(call scan_run,$(ROUTED_NETLIST),$(CHECK_DIR)/scan)

# a swapped scan input must break the trace, and a scan enable held low the shift
check-scan-bad: $(CELL_MODEL_DIR)/cells.f
	mkdir -p $(CHECK_DIR)/scan_bad
	tclsh tests/cases/scan_faults.tcl $(ROUTED_NETLIST) $(CHECK_DIR)/scan_bad
	@if ( $(call scan_run,$(CHECK_DIR)/scan_bad/scan_swapped.v,$(CHECK_DIR)/scan_bad/swapped) ) > $(CHECK_DIR)/scan_bad/swapped.log 2>&1; then \
		echo "check-scan-bad: the check passed a netlist with swapped scan inputs"; exit 1; fi
	@grep "^FAIL scan" $(CHECK_DIR)/scan_bad/swapped.log
	@if ( $(call scan_run,$(CHECK_DIR)/scan_bad/scan_enable_low.v,$(CHECK_DIR)/scan_bad/enable_low) ) > $(CHECK_DIR)/scan_bad/enable_low.log 2>&1; then \
		echo "check-scan-bad: the check passed a netlist with a scan enable held low"; exit 1; fi
	@grep "scan_shift_tb: FAIL" $(CHECK_DIR)/scan_bad/enable_low.log
	@echo "check-scan-bad: both faulty netlists refused"

# four states from an unknown start through reset and initialization
four_state_run = mkdir -p $(2) && \
	cat $(CELL_MODEL_DIR)/cells.f > $(2)/files.f && \
	printf '%s\n' $(SRAM_MODELS) $(1) tests/four_state_tb.sv >> $(2)/files.f && \
	($(SIM_CMD) -f $(2)/files.f --top four_state_tb > $(2)/sim.log 2>&1; \
		status=$$?; grep "four_state_tb:" $(2)/sim.log; \
		test $$status -eq 0 && grep -q "^four_state_tb: PASS" $(2)/sim.log)

check-four-state: $(CELL_MODEL_DIR)/cells.f
	$(call four_state_run,$(GATE_NETLIST),$(CHECK_DIR)/four_state)

check-four-state-bad: $(CELL_MODEL_DIR)/cells.f
	mkdir -p $(CHECK_DIR)/four_state_bad
	tclsh tests/cases/x_control_flop.tcl $(GATE_NETLIST) $(CHECK_DIR)/four_state_bad/wpq.v
	@if ( $(call four_state_run,$(CHECK_DIR)/four_state_bad/wpq.v,$(CHECK_DIR)/four_state_bad) ) > $(CHECK_DIR)/four_state_bad/run.log 2>&1; then \
		echo "check-four-state-bad: the check passed a control flop that is never reset"; exit 1; fi
	@grep -m 3 "^four_state_tb: hw_ready is" $(CHECK_DIR)/four_state_bad/run.log
	@echo "check-four-state-bad: refused as it should be"

check-targets:
	mkdir -p $(CHECK_DIR)/targets
	FINAL_DEF=$(ROUTED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) SPEF=$(ROUTED_SPEF) $(TARGETS_CMD) \
		> $(CHECK_DIR)/targets/check_targets.log 2>&1; \
		status=$$?; grep -E "^(PASS|FAIL|clock:|check_targets)" $(CHECK_DIR)/targets/check_targets.log; \
		test $$status -eq 0 && grep -q "^check_targets: every target met" $(CHECK_DIR)/targets/check_targets.log

check-targets-bad:
	mkdir -p $(CHECK_DIR)/targets_bad
	tclsh tests/cases/route_above_m7.tcl $(ROUTED_DEF) $(CHECK_DIR)/targets_bad/final.def
	@if FINAL_DEF=$(CHECK_DIR)/targets_bad/final.def CHECKS="layers reserved" $(TARGETS_CMD) \
		> $(CHECK_DIR)/targets_bad/check_targets.log 2>&1; then \
		echo "check-targets-bad: the check passed a wire on M8 and one on a reserved M7 track"; exit 1; fi
	@grep "^FAIL layers" $(CHECK_DIR)/targets_bad/check_targets.log
	@grep "^FAIL reserved" $(CHECK_DIR)/targets_bad/check_targets.log
	@echo "check-targets-bad: refused as it should be"
