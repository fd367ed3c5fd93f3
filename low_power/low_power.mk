# Kumasi-TSQ release 4.0: power recovery of the compact block

.PHONY: low-power-sources check-low-power-sources

# Release 3.1's sources (rtl, tb and the reference model) with release 4.0's own patches on top, in
# their own folder. The patches live here, out of reach of the patch rules of releases 1.1 and 3.1;
# they apply in name order: RTL changes first, then the bench additions.
LOW_POWER_PATCHES := $(sort $(wildcard low_power/*.patch))

$(LOW_POWER_SRC)/files.f: $(COMPACT_ECO_SRC)/files.f $(shell cat $(COMPACT_ECO_SRC)/files.f 2>/dev/null) \
		$(wildcard $(COMPACT_ECO_SRC)/tb/*.sv) $(wildcard $(COMPACT_ECO_SRC)/model/*.py) $(LOW_POWER_PATCHES) \
		low_power/low_power.mk
	$(MAKE) --no-print-directory check-compact-eco-sources
	@echo "low-power: release 3.1's sources with $(LOW_POWER_PATCHES) in $(LOW_POWER_SRC)"
	@rm -rf $(LOW_POWER_SRC) && mkdir -p $(LOW_POWER_SRC)
	@cp -r $(COMPACT_ECO_SRC)/rtl $(COMPACT_ECO_SRC)/tb $(COMPACT_ECO_SRC)/model $(LOW_POWER_SRC)/
	@for patch in $(LOW_POWER_PATCHES); do patch -s -d $(LOW_POWER_SRC) -p1 --batch < $$patch || exit 1; done
	@cd $(LOW_POWER_SRC) && find rtl tb model -type f | LC_ALL=C sort | xargs sha256sum > sources.sha256
	@sed 's|^$(COMPACT_ECO_SRC)/rtl/|$(LOW_POWER_SRC)/rtl/|' $(COMPACT_ECO_SRC)/files.f > $@

low-power-sources: $(LOW_POWER_SRC)/files.f

# The copy is made only when a patch or release 3.1's sources change, so an edit of the copy itself
# would go unseen by make. Hold it to the checksums taken when it was made.
check-low-power-sources: $(LOW_POWER_SRC)/files.f
	@cd $(LOW_POWER_SRC) && sha256sum --check --quiet --strict sources.sha256 \
		|| { echo "low-power: FAIL, $(LOW_POWER_SRC) was edited after it was made; remove it and build again"; exit 1; }

ifeq ($(RELEASE),4.0)
$(SYNTH_DIR)/kumasi_tsq.v: | check-low-power-sources
endif

# Power analysis and the strict read data watch
include low_power/power.mk
include low_power/bench.mk

ifeq ($(RELEASE),4.0)
BENCH_CHECKS += tag-watch read-watch
PORT_DOC_DIR := $(BUILD_DIR)/$(LOW_POWER_RUN)/port_timing_doc
endif
