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
	$(call grade_make,b0) signoff-levels
