# =============================================================================
# checks.mk : own checks of the layout targets after sign-off
# =============================================================================
# Each check reads what the layout and the sign-off runs left below
# OWN_CHECKS_BUILD and builds nothing, so a missing file fails the check.

OWN_CHECKS       := slvt-share utilization channel-widths ir-split power-split
OWN_CHECKS_BUILD ?= build
OWN_CHECKS_DIR   ?= build/checks_own

# The sign-off runs of the levels are build/signoff/LEVEL, or with this
# ending (_f512 in the derivative's copy)
SIGNOFF_RUN_SUFFIX ?=
OWN_CHECKS_LEFS  := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(foreach macro,fakeram7_256x34 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)

# $(1) script, $(2) its arguments
own_check = mkdir -p $(OWN_CHECKS_DIR); \
    python3 scripts/$(1).py --build $(OWN_CHECKS_BUILD) $(2) > $(OWN_CHECKS_DIR)/$(1).log 2>&1; \
    status=$$?; cat $(OWN_CHECKS_DIR)/$(1).log; exit $$status

own_check_slvt-share     = $(call own_check,slvt_share,lane_pair statistics impairment_engine)
own_check_utilization    = $(call own_check,utilization,--lefs "$(strip $(OWN_CHECKS_LEFS))" lane_pair statistics)
own_check_channel-widths = $(call own_check,channel_widths,--top impairment_engine --partitions lane_pair statistics)
own_check_ir-split       = $(call own_check,ir_split,$(if $(SIGNOFF_RUN_SUFFIX),--run-suffix $(SIGNOFF_RUN_SUFFIX)) \
                               $(if $(IR_SPLIT_TOP_LAYOUT),--top-layout $(IR_SPLIT_TOP_LAYOUT)))
own_check_power-split    = $(call own_check,power_split,$(if $(SIGNOFF_RUN_SUFFIX),--run-suffix $(SIGNOFF_RUN_SUFFIX)))

$(foreach check,$(OWN_CHECKS),$(eval $(check): ; @$$(own_check_$(check))))

# The base's top is signed off without its workload's power, whose bench
# cannot build there, so the split takes the changed top's drop, which
# runs on the same grid in the change's patched copy, on the changed layout
ir-split-eco:
	@$(MAKE) --no-print-directory ir-split SIGNOFF_RUN_SUFFIX=_eco OWN_CHECKS_DIR=$(OWN_CHECKS_DIR)/eco \
	    IR_SPLIT_TOP_LAYOUT=build/eco/final/impairment_engine.def

# Every check runs, even after one fails
own-checks:
	@failed=0; $(foreach check,$(OWN_CHECKS),( $(own_check_$(check)) ) || failed=1;) exit $$failed

.PHONY: own-checks ir-split-eco $(OWN_CHECKS)

# -----------------------------------------------------------------------------
# Instance widths
# -----------------------------------------------------------------------------
# Each partition and the top are built alone, so their ports must have the
# widths that their parents give them. Needs only the sources.
instance-widths:
	@mkdir -p $(OWN_CHECKS_DIR); \
	python3 scripts/instance_widths.py --lef-dir $(PLATFORM_DIR)/lef --work $(OWN_CHECKS_DIR)/instance_widths \
	    > $(OWN_CHECKS_DIR)/instance_widths.log 2>&1; \
	status=$$?; cat $(OWN_CHECKS_DIR)/instance_widths.log; exit $$status

.PHONY: instance-widths

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Spare cells of every level by type, their distance from the logic and
# their area and leakage, from the final DEFs
SPARE_LEAKAGE_CORNERS := TT SS
spare_liberty = $(foreach group,INVBUF SIMPLE AO OA SEQ,\
                    $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_RVT_$(1)_nldm_2*.lib*))))

spare-cells:
	@mkdir -p $(OWN_CHECKS_DIR)
	@python3 scripts/spare_cells.py --build $(OWN_CHECKS_BUILD) \
	    --lefs "$(strip $(OWN_CHECKS_LEFS) $(foreach block,lane_pair statistics,$(OWN_CHECKS_BUILD)/$(block)/views/$(block).lef))" \
	    $(foreach corner,$(SPARE_LEAKAGE_CORNERS),--leakage "$(corner)=$(strip $(call spare_liberty,$(corner)))") \
	    lane_pair statistics impairment_engine > $(OWN_CHECKS_DIR)/spare_cells.txt; \
	status=$$?; cat $(OWN_CHECKS_DIR)/spare_cells.txt; exit $$status

.PHONY: spare-cells

# -----------------------------------------------------------------------------
# Flow-state loop
# -----------------------------------------------------------------------------
# The worst write and read paths of each port's flow-state loop in the lane
# pair at the slow corner: placed with the placement's wire estimates, or
# routed (LOOP_STAGE=9_final) on the flow's extraction with the tree's delays
LOOP_STAGE ?= 5_place
LOOP_SPEF  ?= $(if $(filter 9_final,$(LOOP_STAGE)),build/lane_pair/route/final.spef)
LOOP_DIR   ?= build/lane_pair/$(if $(LOOP_SPEF),route,place)/state_loop

state-loop: $(if $(LOOP_SPEF),build/lane_pair/route,build/lane_pair/place)/$(LOOP_STAGE).odb
	@mkdir -p $(LOOP_DIR)
	@$(call layout_environment,lane_pair) ROUTE_DIR=build/lane_pair/route LOOP_STAGE=$(LOOP_STAGE) \
	    LOOP_SPEF=$(LOOP_SPEF) LOOP_DIR=$(LOOP_DIR) \
	    $(call layout_run,lane_pair) -log $(LOOP_DIR)/state_loop.log scripts/state_loop.tcl > /dev/null 2>&1 \
	    || { tail -n 5 $(LOOP_DIR)/state_loop.log; exit 1; }
	@grep -h '^state loop: ' $(LOOP_DIR)/state_loop.log

.PHONY: state-loop
