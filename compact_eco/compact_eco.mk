# Kumasi-TSQ release 3.1: a metal-only ECO of the compact outline (release 3.0) on its spare cells

.PHONY: compact-eco-sources

# Release 3.0's sources (release 1.1's copy, which the 1 GHz grade and the compact outline build
# from) with release 3.1's own patches on top. The patches live here and not in eco/, so that the
# patch rule of release 1.1 never sees them. The reference model is copied and patched too.
COMPACT_ECO_PATCHES := $(sort $(wildcard compact_eco/*.patch))

$(COMPACT_ECO_SRC)/files.f: $(GRADE_SRC)/files.f $(shell cat $(GRADE_SRC)/files.f 2>/dev/null) \
		$(wildcard $(GRADE_SRC)/tb/*.sv) $(wildcard model/*.py) $(COMPACT_ECO_PATCHES) compact_eco/compact_eco.mk
	@echo "compact-eco: release 3.0's sources with $(COMPACT_ECO_PATCHES) in $(COMPACT_ECO_SRC)"
	@rm -rf $(COMPACT_ECO_SRC) && mkdir -p $(COMPACT_ECO_SRC)/model
	@cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(COMPACT_ECO_SRC)/
	@cp model/*.py $(COMPACT_ECO_SRC)/model/
	@for patch in $(COMPACT_ECO_PATCHES); do patch -s -d $(COMPACT_ECO_SRC) -p1 --batch < $$patch || exit 1; done
	@sed 's|^$(GRADE_SRC)/rtl/|$(COMPACT_ECO_SRC)/rtl/|' $(GRADE_SRC)/files.f > $@

compact-eco-sources: $(COMPACT_ECO_SRC)/files.f
