FORMAL_DIR ?= build/formal
FORMAL_SBY ?= sby
FORMAL_TIMEOUT ?= 1000
FORMAL_MUTANT_EDIT ?= 57s/busy \& done \& ~request_we/busy \& done \& ~1'b0/

# reg_mutant.sby takes this folder from the environment that formal_sby sets
FORMAL_MUTANT := $(FORMAL_DIR)/mutant

FORMAL_RUN := $(abspath $(FORMAL_DIR))
FORMAL_REG_RESETS := reset pulses of at least 4 reg_clk and 8 clk cycles
FORMAL_CLOCKS := 2 to 20 clk edges in each reg_clk period
FORMAL_RELATION := 2 to 127 clk edges in each reg_clk period
FORMAL_LEAST := at least 2 clk edges in each reg_clk period
FORMAL_WINDOW := two reg_clk edges before clk edge 255 after a core reset
FORMAL_OUTPUTS := reg_mutant\.\(ack_equal\|rdata_equal\)

# an included file must not take over the default goal of the including makefile
FORMAL_GOAL := $(.DEFAULT_GOAL)

.PHONY: proof-reg-mutant proof-reg-mutant-bad proof-reg-mutant-clocks proof-reg-mutant-clocks-bad \
	proof-reg-mutant-relation proof-reg-mutant-relation-bad proof-clock-window \
	proof-crossing-env proof-crossing-env-bad formal-mutant

# one task of a job in tests/formal, run in a folder of its own
define formal_sby
	@command -v $(FORMAL_SBY) > /dev/null && command -v yosys > /dev/null && command -v yosys-abc > /dev/null \
		|| { echo "$(3): FAIL, sby, yosys or yosys-abc is not installed"; exit 1; }
	@mkdir -p $(FORMAL_RUN)
	@cd tests/formal && TMPDIR=/tmp FORMAL_MUTANT=$(abspath $(FORMAL_MUTANT)) timeout $(FORMAL_TIMEOUT) $(FORMAL_SBY) -f -d $(FORMAL_RUN)/$(1)_$(2) \
		$(1).sby $(2) > $(FORMAL_RUN)/$(1)_$(2).log 2>&1; \
		test $$? -ne 124 || echo "TIMEOUT 124 $(FORMAL_TIMEOUT)" > $(FORMAL_RUN)/$(1)_$(2)/status
endef

# $(1) target, $(2) run folder, $(3) claim
define formal_pass
	@set -- $$(cat $(2)/status 2>/dev/null); \
	case "$$1" in \
	PASS) echo "$(1): PASS, $(3) (abc pdr, $$3 s)";; \
	FAIL) echo "$(1): FAIL, counterexample to: $(3) (abc pdr, $$3 s," \
		"$$(sed -n 's/.*failed assertion \([^ ]*\) at .* step \([0-9]*\)$$/\1 at step \2/p' $(2)/logfile.txt | head -1)," \
		"trace $(2)/engine_0/trace.vcd)"; exit 1;; \
	*) echo "$(1): $${1:-ERROR}, no proof of: $(3) (see $(2)/logfile.txt)"; exit 1;; \
	esac
endef

# $(1) target, $(2) run folder, $(3) what was weakened, $(4) assertions that may fail
define formal_fail
	@set -- $$(cat $(2)/status 2>/dev/null); \
	name=$$(sed -n 's/.*failed assertion \([^ ]*\) at .*/\1/p' $(2)/logfile.txt 2>/dev/null | head -1); \
	if [ "$$1" = FAIL ] && [ -s $(2)/engine_0/trace.vcd ] && echo "$$name" | grep -qx '$(4)'; then \
		echo "$(1): PASS, counterexample with $(3) (abc pdr, $$3 s, $$name, trace $(2)/engine_0/trace.vcd)"; \
	else \
		echo "$(1): FAIL, no counterexample with $(3) (sby gave $${1:-no verdict}$${name:+ on $$name})"; exit 1; \
	fi
endef

# made again for every proof, and it must differ from the rtl in exactly one line
formal-mutant:
	@rm -rf $(FORMAL_MUTANT) && mkdir -p $(FORMAL_MUTANT)
	@sed -e "$(FORMAL_MUTANT_EDIT)" rtl/reg_if.sv > $(FORMAL_MUTANT)/reg_if.sv
	@diff rtl/reg_if.sv $(FORMAL_MUTANT)/reg_if.sv > $(FORMAL_MUTANT)/change.diff; \
		test $$? -eq 1 && test $$(grep -c '^<' $(FORMAL_MUTANT)/change.diff) -eq 1 \
		&& test $$(grep -c '^>' $(FORMAL_MUTANT)/change.diff) -eq 1 \
		|| { echo "mutant 19: the edit does not change exactly one line of rtl/reg_if.sv"; exit 1; }
	@sed '1s/^module reg_if (/module reg_if_mutant (/' $(FORMAL_MUTANT)/reg_if.sv > $(FORMAL_MUTANT)/reg_if_mutant.sv
	@grep -q '^module reg_if_mutant ($$' $(FORMAL_MUTANT)/reg_if_mutant.sv \
		|| { echo "mutant 19: no module header in line 1 of rtl/reg_if.sv"; exit 1; }

# csr and start-up properties that the miter takes as assumptions
proof-crossing-env:
	$(call formal_sby,crossing_env,csr,$@)
	$(call formal_pass,$@ (csr),$(FORMAL_RUN)/crossing_env_csr,csr read data is 0 on every write)
	$(call formal_sby,crossing_env,startup,$@)
	$(call formal_pass,$@ (start-up),$(FORMAL_RUN)/crossing_env_startup,the start-up state stays INIT for 256 clk edges after each edge with the core reset applied)

proof-crossing-env-bad:
	$(call formal_sby,crossing_env,csr_bad,$@)
	$(call formal_fail,$@ (csr),$(FORMAL_RUN)/crossing_env_csr_bad,the claim made for reads,csr_write_zero\.write_data_zero)
	$(call formal_sby,crossing_env,startup_bad,$@)
	$(call formal_fail,$@ (start-up),$(FORMAL_RUN)/crossing_env_startup_bad,the claim made for 258 edges,startup_closed\.init_closed)

# miter of mutant 19 against the rtl with both clocks free
proof-reg-mutant: proof-crossing-env formal-mutant
	$(call formal_sby,reg_mutant,proof,$@)
	$(call formal_pass,$@,$(FORMAL_RUN)/reg_mutant_proof,mutant 19 equal to the rtl under $(FORMAL_REG_RESETS) with free clocks)

proof-reg-mutant-bad: formal-mutant
	$(call formal_sby,reg_mutant,bad,$@)
	$(call formal_fail,$@,$(FORMAL_RUN)/reg_mutant_bad,reg_rst_n pulses of 1 cycle and free clocks,$(FORMAL_OUTPUTS))

# the same with the clock periods of the interface
proof-reg-mutant-clocks: proof-crossing-env formal-mutant
	$(call formal_sby,reg_mutant,clocks,$@)
	$(call formal_pass,$@,$(FORMAL_RUN)/reg_mutant_clocks,mutant 19 equal to the rtl under $(FORMAL_REG_RESETS) and $(FORMAL_CLOCKS))

proof-reg-mutant-clocks-bad: formal-mutant
	$(call formal_sby,reg_mutant,clocks_bad,$@)
	$(call formal_fail,$@,$(FORMAL_RUN)/reg_mutant_clocks_bad,reg_rst_n pulses of 1 cycle and $(FORMAL_CLOCKS),$(FORMAL_OUTPUTS))

# pdr finds no answer on the miter with an upper bound of 64 or 130 clk edges, so the miter takes the
# least number and the window after a core reset, and window_ratio proves the window from the ratio
proof-clock-window:
	$(call formal_sby,crossing_env,window,$@)
	$(call formal_pass,$@,$(FORMAL_RUN)/crossing_env_window,$(FORMAL_WINDOW) under $(FORMAL_RELATION))

proof-reg-mutant-relation: proof-crossing-env proof-clock-window formal-mutant
	$(call formal_sby,reg_mutant,relation,$@)
	$(call formal_pass,$@ (miter),$(FORMAL_RUN)/reg_mutant_relation,mutant 19 equal to the rtl under $(FORMAL_REG_RESETS) with $(FORMAL_LEAST) and $(FORMAL_WINDOW))
	@echo "$@: PASS, mutant 19 equal to the rtl under $(FORMAL_REG_RESETS) and $(FORMAL_RELATION)"

proof-reg-mutant-relation-bad: formal-mutant
	$(call formal_sby,reg_mutant,relation_bad,$@)
	$(call formal_fail,$@ (least),$(FORMAL_RUN)/reg_mutant_relation_bad,at least 1 clk edge in each reg_clk period and $(FORMAL_WINDOW),$(FORMAL_OUTPUTS))
	$(call formal_sby,reg_mutant,window_bad,$@)
	$(call formal_fail,$@ (window),$(FORMAL_RUN)/reg_mutant_window_bad,$(FORMAL_LEAST) and two reg_clk edges before clk edge 256 after a core reset,$(FORMAL_OUTPUTS))
	$(call formal_sby,crossing_env,window_bad,$@)
	$(call formal_fail,$@ (ratio),$(FORMAL_RUN)/crossing_env_window_bad,2 to 128 clk edges in each reg_clk period,window_ratio\.u_clock_window\.two_edges)

.DEFAULT_GOAL := $(FORMAL_GOAL)
