SYNTH_TOOL ?= gatesyn
EQCHECK_TOOL ?= eqcheck
TOOL_THREADS ?= 8
MIRROR_DEPTH ?= 2
ASAP7_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/wpq.v
SYNTH_FILE_LIST ?= rtl/files.f
SYNTH_RTL := $(shell grep -v '^\s*\(#\|$$\)' $(SYNTH_FILE_LIST) 2>/dev/null)
# a patched copy's file list is read when the recipe runs, once the copy is made
SYNTH_SOURCES = $(if $(STEPPING_SRC),$(shell grep -v '^\s*\(#\|$$\)' $(SYNTH_FILE_LIST)),$(SYNTH_RTL))
SYNTH_LIB_DIR := $(ASAP7_PLATFORM)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS := $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_256x32.lib

SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl out_dir=$(SYNTH_DIR) file_list=$(SYNTH_FILE_LIST) \
	mirror_depth=$(MIRROR_DEPTH) platform=$(ASAP7_PLATFORM) threads=$(TOOL_THREADS) sdc=$(SDC)

# equivalence of any netlist with the rtl, by default the synthesized one
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_NAME ?= synth
EQ_DIR := eq-$(EQ_NAME)
EQ_REF_CMD = $(SYNTH_TOOL) ref --top wpq -G MIRROR_DEPTH=$(MIRROR_DEPTH) \
	$(addprefix --lib ,$(SYNTH_LIBS) $(SRAM_LIBS)) \
	--remove-port scan_out --threads $(TOOL_THREADS) -f $(SYNTH_FILE_LIST)
EQ_CMD = $(EQCHECK_TOOL) --config $(EQ_DIR)/job.yaml

# the scan outputs are compared in shift mode by the chain test, not here, and
# physical cells without a function are left out of the copy
EQ_STRIP = perl -0pe 's{^(module\s+wpq\s*\()(.*?)(\);)}{my ($$h, $$p, $$t) = ($$1, $$2, $$3); \
	$$p =~ s/\s*,\s*scan_out\b|\bscan_out\s*,\s*//; "$$h$$p$$t"}ems; \
	s/^(\s*)output(\s+\[11:0\]\s+scan_out\s*;)/$${1}wire$$2/m; \
	s/^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n//mg'

# a stamp is rewritten only when the content it sums changes, so dates alone rebuild nothing
define synth_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: synth equivalence synth-sum

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: synth-sum $(SDC) $(if $(STEPPING_SRC),$(STEPPING_SRC)/files.f)
	$(call synth_stamp,sha256sum $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) $(SDC) tools/synth.tcl; \
		echo MIRROR_DEPTH=$(MIRROR_DEPTH); $(SYNTH_TOOL) --version)

# the choices of the base's build guide the synthesis of a revision (tools/eco.mk)
$(SYNTH_NETLIST) $(SYNTH_DIR)/choices.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/vt_share.txt

equivalence: $(SYNTH_DIR)/$(EQ_DIR)/passed

$(SYNTH_DIR)/$(EQ_DIR)/inputs.sha256: synth-sum | $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call synth_stamp,sha256sum $(EQ_NETLIST) $(SYNTH_FILE_LIST) $(SYNTH_SOURCES) tools/eqcheck.yaml; \
		echo MIRROR_DEPTH=$(MIRROR_DEPTH); $(SYNTH_TOOL) --version; $(EQCHECK_TOOL) --version)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real synthesis folder with its inputs one level down
$(SYNTH_DIR)/$(EQ_DIR)/passed: $(SYNTH_DIR)/$(EQ_DIR)/inputs.sha256
	rm -f $@
	$(EQ_REF_CMD) -o $(@D)/ref.v > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	$(EQ_STRIP) $(EQ_NETLIST) > $(@D)/wpq.v
	sed -e 's|@DIR@|$(EQ_DIR)|g' -e 's|@THREADS@|$(TOOL_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(SYNTH_LIBS) $(SRAM_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		tools/eqcheck.yaml > $(@D)/job.yaml
	cd "$$(realpath $(SYNTH_DIR))" && $(EQ_CMD) > $(EQ_DIR)/eqcheck.txt 2>&1 || { tail -20 $(EQ_DIR)/eqcheck.txt; exit 1; }
	@grep Verdict $(@D)/eqcheck.txt
	touch $@
