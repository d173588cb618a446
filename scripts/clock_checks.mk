# =============================================================================
# clock_checks.mk : clock insertion delay and skew of the routed levels
# =============================================================================
# One router session for each level, corner and mode, on the routed
# database with its extracted parasitics. CLOCK_BUILD may name a copy of the
# build folder. The files are not prerequisites, so that a missing one fails
# the check and never starts a layout run.
CLOCK_BUILD   ?= build
CLOCK_OUT     ?= build/clock_report
CLOCK_THREADS ?= 4
CLOCK_CPUS    ?= 8-11
CLOCK_LEVELS  := lane_pair statistics impairment_engine
CLOCK_CORNERS := slow fast
CLOCK_MODES   := func shift

# Each partition has its own SPEF a corner. The top has one, read at both
# corners, with the partitions' routed views in place of their layouts.
clock_spef_lane_pair         = $(CLOCK_BUILD)/lane_pair/views/lane_pair_$(1).spef
clock_spef_statistics        = $(CLOCK_BUILD)/statistics/views/statistics_$(1).spef
clock_spef_impairment_engine = $(CLOCK_BUILD)/impairment_engine/final/impairment_engine.spef
clock_views_impairment_engine = $(foreach block,lane_pair statistics,$(block)=$(CLOCK_BUILD)/$(block)/views)

# $(1) level, $(2) corner, $(3) mode. A failing session is listed, and the
# summary then fails on its missing rows.
define clock_session
	@PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_OUT=$(CLOCK_OUT) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) \
	    CLOCK_DATABASE=$(CLOCK_BUILD)/$(1)/route/9_final.odb CLOCK_SPEF=$(call clock_spef_$(1),$(2)) \
	    CLOCK_VIEWS="$(clock_views_$(1))" \
	    taskset -c $(CLOCK_CPUS) $(ROUTER) -no_init -no_splash -threads $(CLOCK_THREADS) \
	    -exit scripts/clock_report.tcl > $(CLOCK_OUT)/$(1)_$(2)_$(3).log 2>&1 \
	    && grep -h '^clock report ' $(CLOCK_OUT)/$(1)_$(2)_$(3).log \
	    || { grep -h '^Error' $(CLOCK_OUT)/$(1)_$(2)_$(3).log | tail -n 3; \
	         echo "clock report $(1) $(2) $(3) FAIL: $(CLOCK_OUT)/$(1)_$(2)_$(3).log"; }

endef

clock-report:
	@rm -rf $(CLOCK_OUT) && mkdir -p $(CLOCK_OUT)
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),\
	    $(call clock_session,$(level),$(corner),$(mode)))))
	@CLOCK_SUMMARY=1 CLOCK_OUT=$(CLOCK_OUT) CLOCK_LEVELS="$(CLOCK_LEVELS)" CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	    CLOCK_MODES="$(CLOCK_MODES)" $(ROUTER) -no_init -no_splash -exit scripts/clock_report.tcl \
	    > $(CLOCK_OUT)/summary.log 2>&1; status=$$?; grep -h '^clock report ' $(CLOCK_OUT)/summary.log; exit $$status

.PHONY: clock-report

# -----------------------------------------------------------------------------
# Clock tree levels and clock network power
# -----------------------------------------------------------------------------
# The levels of each tree at both corners, on the routed database and its
# extraction, and the clock network's power on the sign-off's workload
# activity at its power corner. The power sessions need the sign-off's run
# of each level in CLOCK_SIGNOFF, whose folders end in SIGNOFF_RUN_SUFFIX
# (_f512 in the derivative's copy).
CLOCK_TREES_OUT ?= build/clock_trees
CLOCK_SIGNOFF   ?= build/signoff

define clock_tree_session
	@PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_OUT=$(CLOCK_TREES_OUT) CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) \
	    CLOCK_DATABASE=$(CLOCK_BUILD)/$(1)/route/9_final.odb CLOCK_SPEF=$(call clock_spef_$(1),$(2)) \
	    CLOCK_VIEWS="$(clock_views_$(1))" \
	    taskset -c $(CLOCK_CPUS) $(ROUTER) -no_init -no_splash -threads 1 \
	    -exit scripts/clock_tree_levels.tcl > $(CLOCK_TREES_OUT)/$(1)_$(2).log 2>&1 \
	    || { tail -n 3 $(CLOCK_TREES_OUT)/$(1)_$(2).log; echo "clock trees $(1) $(2) FAIL"; exit 1; }

endef

define clock_power_session
	@PLATFORM_DIR=$(PLATFORM_DIR) POWER_OUT=$(CLOCK_TREES_OUT)/power POWER_LEVEL=$(1) \
	    POWER_DEF=$(CLOCK_BUILD)/$(1)/final/$(1).def POWER_SIGNOFF=$(CLOCK_SIGNOFF)/$(1)$(SIGNOFF_RUN_SUFFIX) \
	    POWER_VIEWS="$(clock_views_$(1))" \
	    taskset -c $(CLOCK_CPUS) $(ROUTER) -no_init -no_splash -threads 1 \
	    -exit scripts/clock_power.tcl > $(CLOCK_TREES_OUT)/power_$(1).log 2>&1 \
	    || { tail -n 3 $(CLOCK_TREES_OUT)/power_$(1).log; echo "clock power $(1) FAIL"; exit 1; }
	@cat $(CLOCK_TREES_OUT)/power/$(1).txt

endef

clock-trees:
	@rm -rf $(CLOCK_TREES_OUT) && mkdir -p $(CLOCK_TREES_OUT)/power
	$(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(call clock_tree_session,$(level),$(corner))))
	@echo "clock trees: $(CLOCK_TREES_OUT)"

clock-power:
	@mkdir -p $(CLOCK_TREES_OUT)/power
	$(foreach level,$(CLOCK_LEVELS),$(call clock_power_session,$(level)))

.PHONY: clock-trees clock-power
