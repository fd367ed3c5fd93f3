# Kumasi-TSQ power analysis

.PHONY: power-breakdown power-model-effect power-report

POWER_DIR := $(BUILD_DIR)/power

# Inputs of each release: sign-off run, final layout, sources and the limits that sign-off read
POWER_SIGNOFF.3.1 ?= $(BUILD_DIR)/signoff-release_3_1
POWER_FINAL.3.1 ?= $(BUILD_DIR)/release_3_1/final
POWER_SOURCE.3.1 ?= $(COMPACT_ECO_SRC)
POWER_LIMITS.3.1 ?= signoff/kumasi_tsq_1000_compact.limits.toml
POWER_SIGNOFF.4.0 ?= $(BUILD_DIR)/signoff-release_4_0
POWER_FINAL.4.0 ?= $(BUILD_DIR)/release_4_0/final
POWER_SOURCE.4.0 ?= $(LOW_POWER_SRC)
POWER_LIMITS.4.0 ?= signoff/kumasi_tsq_1000_lp.limits.toml

# Breakdown of one release's sign-off power by group, unit, clock branch and register group
BREAKDOWN_RELEASE ?= 3.1
SIGNOFF_DIR ?= $(POWER_SIGNOFF.$(BREAKDOWN_RELEASE))
BREAKDOWN_NETLIST ?= $(POWER_FINAL.$(BREAKDOWN_RELEASE))/kumasi_tsq.v
BREAKDOWN_LIMITS ?= $(POWER_LIMITS.$(BREAKDOWN_RELEASE))
BREAKDOWN_OUT ?= $(POWER_DIR)/breakdown_$(subst .,_,$(BREAKDOWN_RELEASE))

# $(call power_breakdown,SIGNOFF_DIR,NETLIST,LIMITS,OUT)
define power_breakdown
	python3 scripts/power_breakdown.py --signoff-dir $(1) --netlist $(2) --limits $(3) --out-dir $(4)
endef

power-breakdown:
	$(call power_breakdown,$(SIGNOFF_DIR),$(BREAKDOWN_NETLIST),$(BREAKDOWN_LIMITS),$(BREAKDOWN_OUT))

# The macro models' effect on the project's own window power: the workload simulated once with the
# locked models and once with copies whose read data holds between reads. Both releases are the
# 1 GHz grade, so the bench runs at 1 ns.
EFFECT_RELEASE ?= 3.1
EFFECT_NETLIST ?= $(POWER_FINAL.$(EFFECT_RELEASE))/kumasi_tsq.v
EFFECT_DEF ?= $(POWER_FINAL.$(EFFECT_RELEASE))/kumasi_tsq.def
EFFECT_SPEF ?= $(wildcard $(POWER_SIGNOFF.$(EFFECT_RELEASE))/parasitics/TT.spef)
EFFECT_SOURCE_ROOT ?= $(POWER_SOURCE.$(EFFECT_RELEASE))
EFFECT_LIMITS ?= $(POWER_LIMITS.$(EFFECT_RELEASE))
EFFECT_PERIOD_NS ?= 1
EFFECT_OUT ?= $(POWER_DIR)/model_effect_$(subst .,_,$(EFFECT_RELEASE))

power-model-effect:
	@test -f $(EFFECT_SOURCE_ROOT)/tb/tsq_tb.sv \
		|| { echo "power-model-effect: FAIL no bench under $(EFFECT_SOURCE_ROOT)"; exit 1; }
	@mkdir -p $(EFFECT_OUT)
	python3 scripts/held_models.py --out-dir $(EFFECT_OUT)/held_models
	@failed=""; for models in locked held; do \
		echo "power-model-effect: $$models models, log in $(EFFECT_OUT)/$$models.log"; \
		start=$$(date +%s); \
		python3 scripts/idle_power.py --netlist $(EFFECT_NETLIST) --def $(EFFECT_DEF) \
			$(if $(EFFECT_SPEF),--spef $(EFFECT_SPEF)) --source-root $(EFFECT_SOURCE_ROOT) \
			--period-ns $(EFFECT_PERIOD_NS) --limits $(EFFECT_LIMITS) --out-dir $(EFFECT_OUT)/$$models \
			$$([ $$models = held ] && echo --macro-models $(EFFECT_OUT)/held_models) \
			> $(EFFECT_OUT)/$$models.log 2>&1 || failed="$$failed $$models"; \
		echo "power-model-effect: $$models models took $$(( $$(date +%s) - start )) s"; \
		grep -E '^FIGURE sustained_|: (PASS|FAIL)' $(EFFECT_OUT)/$$models.log; \
	done; \
	if [ -n "$$failed" ]; then echo "power-model-effect: FAIL$$failed"; exit 1; fi; \
	echo "power-model-effect: PASS"

# Release 4.0 beside release 3.1, with the models' effect measured on EFFECT_RELEASE
REPORT_OUT ?= $(POWER_DIR)/report
REPORT_EFFECTS ?= 3.1 4.0

power-report:
	$(call power_breakdown,$(POWER_SIGNOFF.3.1),$(POWER_FINAL.3.1)/kumasi_tsq.v,$(POWER_LIMITS.3.1),$(POWER_DIR)/breakdown_3_1)
	$(call power_breakdown,$(POWER_SIGNOFF.4.0),$(POWER_FINAL.4.0)/kumasi_tsq.v,$(POWER_LIMITS.4.0),$(POWER_DIR)/breakdown_4_0)
	python3 scripts/power_report.py --before 3.1 $(POWER_DIR)/breakdown_3_1/power_breakdown.json \
		--after 4.0 $(POWER_DIR)/breakdown_4_0/power_breakdown.json \
		$(foreach release,$(REPORT_EFFECTS),--model-effect $(release) $(POWER_DIR)/model_effect_$(subst .,_,$(release))/locked.log \
			$(POWER_DIR)/model_effect_$(subst .,_,$(release))/held.log) --out-dir $(REPORT_OUT)
