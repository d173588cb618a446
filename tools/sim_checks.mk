# =============================================================================
# sim_checks.mk : four-state reset and scan shift simulations
# =============================================================================

CHECKS_DIR     := build/checks
CHECK_MODELS   := $(CHECKS_DIR)/models
SIM_OPTIONS    := --timescale 1ns/1ps
NETLIST_OPTIONS = $(SIM_OPTIONS) -nospecify
MEMORY_MODELS   = models/fakeram7_128x64.v $(CHECK_MODELS)/fakeram7_256x34.v $(CHECK_MODELS)/fakeram_256x128.v

# The top's netlist holds the partitions as blocks, so theirs are linked too
level_netlists_lane_pair         = $(call stage_netlist,$(1),lane_pair)
level_netlists_statistics        = $(call stage_netlist,$(1),statistics)
level_netlists_impairment_engine = $(foreach level,impairment_engine lane_pair statistics,$(call stage_netlist,$(1),$(level)))
stage_netlist = build/$(2)/$(1)/$(2).v

# Cell and memory models, copied from the kit at run time
define check_models
python3 scripts/reset_x_check.py models $(1) $(CHECK_MODELS) $(2)
endef

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------
# reset-x runs the RTL, reset-x-netlist the netlists of RESET_X_STAGE
# (synth, or place once the layout writes them), and reset-x-fault the RTL
# with one reset taken out, which must fail.
RESET_X_STAGE ?= synth
RESET_X_BENCH := tests/reset_x/reset_x_tb.sv
rtl_files      = python3 -c 'import json; print("\n".join(dict.fromkeys(json.load(open("designs/impairment_engine.json"))["files"])))'

reset-x:
	@set -e; work=$(CHECKS_DIR)/reset_x/rtl; mkdir -p $$work; \
	$(call check_models,RESET-X); \
	{ $(rtl_files); printf '%s\n' $(MEMORY_MODELS) $(RESET_X_BENCH); } > $$work/files.f; \
	SIMULATOR=$(SIMULATOR) tools/sim_check.sh RESET-X $$work/sim.log -f $$work/files.f --top reset_x_tb $(SIM_OPTIONS)

reset-x-netlist:
	@set -e; work=$(CHECKS_DIR)/reset_x/$(RESET_X_STAGE); mkdir -p $$work; \
	netlists="$(call level_netlists_impairment_engine,$(RESET_X_STAGE))"; \
	$(call check_models,RESET-X,$$netlists); \
	printf '%s\n' $$netlists $(CHECK_MODELS)/cells.v $(MEMORY_MODELS) $(RESET_X_BENCH) > $$work/files.f; \
	SIMULATOR=$(SIMULATOR) tools/sim_check.sh RESET-X $$work/sim.log -f $$work/files.f --top reset_x_tb $(NETLIST_OPTIONS)

reset-x-fault:
	@set -e; work=$(CHECKS_DIR)/reset_x/fault; rm -rf $$work; mkdir -p $$work/rtl; \
	cp rtl/*.sv $$work/rtl/; patch -s -p1 -d $$work < tests/reset_x/no_bvalid_reset.patch; \
	$(call check_models,RESET-X); \
	{ $(rtl_files) | sed "s|^rtl/|$$work/rtl/|"; printf '%s\n' $(MEMORY_MODELS) $(RESET_X_BENCH); } > $$work/files.f; \
	if SIMULATOR=$(SIMULATOR) tools/sim_check.sh RESET-X $$work/sim.log -f $$work/files.f --top reset_x_tb $(SIM_OPTIONS); then \
	    echo "RESET-X FAULT FAIL: the check passed on RTL without the reset of axi_bvalid"; exit 1; fi; \
	echo "RESET-X FAULT PASS: the check failed on RTL without the reset of axi_bvalid"

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# scan-shift-LEVEL traces and shifts every chain of the level's netlist of
# SCAN_STAGE; SCAN_NETLIST_DIR names a folder of LEVEL.v files instead.
SCAN_STAGE       ?= place
SCAN_NETLIST_DIR ?=
SCAN_CHAINS_lane_pair         := 4
SCAN_CHAINS_statistics        := 4
SCAN_CHAINS_impairment_engine := 24
SCAN_UNSCANNED_lane_pair         := --unscanned 'spare_*'
SCAN_UNSCANNED_statistics        := --unscanned 'spare_*'
SCAN_UNSCANNED_impairment_engine := --unscanned 'u_core_rst_sync.*' --unscanned 'u_axi_rst_sync.*' --unscanned '*spare_*'

define scan_shift_rule
scan-shift-$(1):
	@set -e; work=$(CHECKS_DIR)/scan_shift/$(1); mkdir -p $$$$work; \
	netlists="$$(if $$(SCAN_NETLIST_DIR),$$(addprefix $$(SCAN_NETLIST_DIR)/,$$(notdir $$(call level_netlists_$(1),$$(SCAN_STAGE)))),$$(call level_netlists_$(1),$$(SCAN_STAGE)))"; \
	$$(call check_models,SCAN-SHIFT,$$$$netlists); \
	python3 scripts/scan_shift_check.py --top $(1) --chains $(SCAN_CHAINS_$(1)) $$(SCAN_UNSCANNED_$(1)) --out $$$$work $$$$netlists; \
	printf '%s\n' $$$$netlists $(CHECK_MODELS)/cells.v $$(MEMORY_MODELS) tests/scan_shift/scan_shift_tb.sv > $$$$work/files.f; \
	SIMULATOR=$(SIMULATOR) tools/sim_check.sh SCAN-SHIFT $$$$work/sim.log -f $$$$work/files.f -I $$$$work --top scan_shift_tb $$(NETLIST_OPTIONS)
endef
$(foreach level,lane_pair statistics impairment_engine,$(eval $(call scan_shift_rule,$(level))))

scan-shift: scan-shift-lane_pair scan-shift-statistics scan-shift-impairment_engine

.PHONY: reset-x reset-x-netlist reset-x-fault scan-shift scan-shift-lane_pair scan-shift-statistics scan-shift-impairment_engine
