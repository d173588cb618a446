# =============================================================================
# flow.mk : layout stages through global placement, by level
# =============================================================================
# Each stage saves build/LEVEL/place/STAGE.odb. A stage runs again only when
# the digest of its inputs changes: its own scripts and settings, the common
# procs, the netlist and constraints, the router's version and the digest of
# the stage before it.

LAYOUT_LEVELS      := lane_pair statistics impairment_engine
LAYOUT_MODE        ?= layout
LAYOUT_THREADS     ?= 4
OPENROAD           ?= openroad
PICTURE_RESOLUTION ?= 0.25

# Runs of different levels may go side by side, each on its own cores
LAYOUT_CPUS_lane_pair         ?= 0-3
LAYOUT_CPUS_statistics        ?= 4-7
LAYOUT_CPUS_impairment_engine ?= 8-11

$(foreach level,$(LAYOUT_LEVELS),$(eval LAYOUT_NETLIST_$(level) ?= build/$(level)/synth/$(level).v))
$(foreach level,$(LAYOUT_LEVELS),$(eval LAYOUT_SDC_$(level) ?= constraints/$(level).sdc))

# Statistics stands beside the lane-pair column and takes its height and
# event pins from the lane pair. The top places both partitions' views: the
# placed abstracts (place) until their routed views (views) exist.
TOP_PARTITION_VIEWS ?= views
export PARTITION_VIEWS := $(TOP_PARTITION_VIEWS)
TOP_VIEW_FILES := $(foreach block,lane_pair statistics,build/$(block)/$(TOP_PARTITION_VIEWS)/$(block).lef \
                      $(foreach corner,slow typical fast,build/$(block)/$(TOP_PARTITION_VIEWS)/$(block)_$(corner).lib))

LAYOUT_UPSTREAM_lane_pair         :=
LAYOUT_UPSTREAM_statistics        := build/lane_pair/place/outline.txt build/lane_pair/place/pins.txt \
                                     flow/impairment_engine/settings.tcl
LAYOUT_UPSTREAM_impairment_engine := build/lane_pair/place/outline.txt flow/lane_pair/settings.tcl build/statistics/place/outline.txt \
                                     flow/impairment_engine/partitions.tcl $(TOP_VIEW_FILES)
LAYOUT_BLOCKS_impairment_engine   := lane_pair statistics

LAYOUT_COMMON := $(sort $(wildcard flow/common/*.tcl))
LAYOUT_VIEW_CORNERS := slow typical fast

layout_environment = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) OPENROAD=$(OPENROAD) LEVEL=$(1) PLACE_DIR=build/$(1)/place \
                     NETLIST=$(LAYOUT_NETLIST_$(1)) SDC=$(LAYOUT_SDC_$(1)) MODE=$(LAYOUT_MODE) \
                     BLOCK_VIEWS="$(LAYOUT_BLOCKS_$(1))"
layout_run = taskset -c $(LAYOUT_CPUS_$(1)) $(ROUTER) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# $(1) level, $(2) stage, $(3) script, $(4) stage before, $(5) extra inputs
define layout_stage
build/$(1)/place/digest/$(2): FORCE $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(5) \
    $(if $(4),build/$(1)/place/digest/$(4)) | build/$(1)/place/digest
	@digest=$$$$( { cat $(LAYOUT_COMMON) flow/$(1)/settings.tcl flow/$(1)/$(3).tcl \
	    $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(5) \
	    $(if $(4),build/$(1)/place/digest/$(4)); $(ROUTER) --version; } | sha256sum | cut -c1-64); \
	if [ "$$$$digest" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$digest" > $$@; fi

build/$(1)/place/$(2).odb: build/$(1)/place/digest/$(2) $(if $(4),build/$(1)/place/$(4).odb)
	@echo "layout $(1) $(2): build/$(1)/place/$(2).log"
	@$(call layout_environment,$(1)) $(call layout_run,$(1)) -log build/$(1)/place/$(2).log \
	    flow/$(1)/$(3).tcl > /dev/null 2>&1 \
	    || { grep -v '^read \|^wrote ' build/$(1)/place/$(2).log | tail -n 20; rm -f $$@; exit 1; }
	@grep -h '^timing \|^scan: \|^pins: \|^congestion: ' build/$(1)/place/$(2).log || true
endef

build/%/place/digest:
	@mkdir -p $@

$(foreach level,$(LAYOUT_LEVELS),\
  $(eval $(call layout_stage,$(level),1_floorplan,floorplan,,$(LAYOUT_UPSTREAM_$(level)))) \
  $(eval $(call layout_stage,$(level),2_macros,macros,1_floorplan,)) \
  $(eval $(call layout_stage,$(level),3_pins,pins,2_macros,)) \
  $(eval $(call layout_stage,$(level),4_grid,grid,3_pins,)) \
  $(eval $(call layout_stage,$(level),5_place,place,4_grid,)))

# The floorplan stage writes the outline record, the placement its DEF and
# netlist
$(foreach level,$(LAYOUT_LEVELS),$(eval build/$(level)/place/outline.txt: build/$(level)/place/1_floorplan.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval build/$(level)/place/pins.txt: build/$(level)/place/3_pins.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval build/$(level)/place/$(level).def: build/$(level)/place/5_place.odb))
$(foreach level,$(LAYOUT_LEVELS),$(eval place-$(level): build/$(level)/place/5_place.odb))

# -----------------------------------------------------------------------------
# Partition abstracts
# -----------------------------------------------------------------------------
# One session a corner, because with several corners loaded every view gets
# the slow clock-to-output. The views take the SDC without its driving cell.
define layout_views
build/$(1)/place/$(1)_$(2).lib: build/$(1)/place/5_place.odb flow/$(1)/abstract.tcl $(LAYOUT_COMMON)
	@echo "abstract $(1) $(2): build/$(1)/place/abstract_$(2).log"
	@$(call layout_environment,$(1)) MODE=func SDC_FOR_VIEWS=1 VIEW_CORNER=$(2) $(call layout_run,$(1)) \
	    -log build/$(1)/place/abstract_$(2).log flow/$(1)/abstract.tcl > /dev/null 2>&1 \
	    || { tail -n 20 build/$(1)/place/abstract_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach level,lane_pair statistics,\
  $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(eval $(call layout_views,$(level),$(corner)))) \
  $(eval build/$(level)/place/$(level).lef: build/$(level)/place/$(level)_slow.lib) \
  $(eval abstract-$(level): $(foreach corner,$(LAYOUT_VIEW_CORNERS),build/$(level)/place/$(level)_$(corner).lib)))

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
CHECK_FLOORPLAN_LEVELS ?= lane_pair

define layout_checks
check-floorplan-$(1): build/$(1)/place/$(1).def
	@$(call layout_environment,$(1)) PLACED_DEF=build/$(1)/place/$(1).def \
	    BLOCK_LEFS="$(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/place/$(block).lef)" \
	    $(OPENROAD) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit scripts/check_floorplan.tcl \
	    > build/$(1)/place/check_floorplan.log 2>&1; \
	status=$$$$?; grep -h '^check ' build/$(1)/place/check_floorplan.log; exit $$$$status

picture-$(1): build/$(1)/place/$(1).def
	@mkdir -p doc/images
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/$(1)/place/$(1).def PICTURE_PNG=doc/images/$(1)_placed.png \
	    PICTURE_LEFS="$(foreach block,$(LAYOUT_BLOCKS_$(1)),build/$(block)/place/$(block).lef)" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    timeout 300 $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > build/$(1)/place/picture.log 2>&1 || { tail -n 20 build/$(1)/place/picture.log; exit 1; }
	@echo "picture of $(1): doc/images/$(1)_placed.png"
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_checks,$(level))))

check-floorplan: $(addprefix check-floorplan-,$(CHECK_FLOORPLAN_LEVELS))
place: $(addprefix place-,$(LAYOUT_LEVELS))
pictures: $(addprefix picture-,$(LAYOUT_LEVELS))

.PHONY: place pictures check-floorplan \
        $(addprefix place-,$(LAYOUT_LEVELS)) $(addprefix check-floorplan-,$(LAYOUT_LEVELS)) \
        $(addprefix picture-,$(LAYOUT_LEVELS)) abstract-lane_pair abstract-statistics

# -----------------------------------------------------------------------------
# Top level: clock tree to GDS
# -----------------------------------------------------------------------------
# The stages after placement save build/impairment_engine/route/STAGE.odb and
# run again by the same digest rule as the placement stages. The final stage
# writes the DEF, netlist and parasitics to build/impairment_engine/final.
TOP_ROUTE_DIR := build/impairment_engine/route
TOP_FINAL_DIR := build/impairment_engine/final
TOP_SCRIPTS   := $(addprefix flow/impairment_engine/,settings.tcl partitions.tcl clocks.tcl route.tcl) \
                 $(LAYOUT_SDC_lane_pair) $(LAYOUT_SDC_statistics)
TOP_PARTITION_GDS ?= build/lane_pair/final/lane_pair.gds build/statistics/final/statistics.gds

top_environment = $(call layout_environment,impairment_engine) ROUTE_DIR=$(TOP_ROUTE_DIR) FINAL_DIR=$(TOP_FINAL_DIR)

# $(1) stage, $(2) script, $(3) stage before (none: the placement)
define top_stage
$(TOP_ROUTE_DIR)/digest/$(1): FORCE $(TOP_VIEW_FILES) \
    $(if $(3),$(TOP_ROUTE_DIR)/digest/$(3),build/impairment_engine/place/digest/5_place) | $(TOP_ROUTE_DIR)/digest
	@digest=$$$$( { cat $(LAYOUT_COMMON) $(TOP_SCRIPTS) flow/impairment_engine/$(2).tcl $(TOP_VIEW_FILES) \
	    $(if $(3),$(TOP_ROUTE_DIR)/digest/$(3),build/impairment_engine/place/digest/5_place); \
	    $(ROUTER) --version; } | sha256sum | cut -c1-64); \
	if [ "$$$$digest" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$digest" > $$@; fi

$(TOP_ROUTE_DIR)/$(1).odb: $(TOP_ROUTE_DIR)/digest/$(1) \
    $(if $(3),$(TOP_ROUTE_DIR)/$(3).odb,build/impairment_engine/place/5_place.odb)
	@echo "layout impairment_engine $(1): $(TOP_ROUTE_DIR)/$(1).log"
	@$(top_environment) $(call layout_run,impairment_engine) -log $(TOP_ROUTE_DIR)/$(1).log \
	    flow/impairment_engine/$(2).tcl > /dev/null 2>&1 \
	    || { grep -v '^read \|^wrote ' $(TOP_ROUTE_DIR)/$(1).log | tail -n 20; rm -f $$@; exit 1; }
	@grep -h '^timing \|^clock tree \|^route: \|^partition inputs: \|^delay cells: ' $(TOP_ROUTE_DIR)/$(1).log || true
endef

$(TOP_ROUTE_DIR)/digest:
	@mkdir -p $@

$(eval $(call top_stage,6_cts,cts,))
$(eval $(call top_stage,7_global_route,global_route,6_cts))
$(eval $(call top_stage,8_detailed_route,detailed_route,7_global_route))
$(eval $(call top_stage,8_trim,trim,8_detailed_route))
$(eval $(call top_stage,9_final,final,8_trim))

$(TOP_FINAL_DIR)/impairment_engine.def: $(TOP_ROUTE_DIR)/9_final.odb

# The partitions' GDS take the place of their abstracts, four instances of
# the one lane pair layout. The kit's memories have no layout. The reader
# looks for a relative LEF path beside the DEF and, failing that, makes an
# empty cell with a warning only, so the partitions' LEFs get full paths.
TOP_GDS_ALLOW_EMPTY ?= ^fakeram

$(TOP_FINAL_DIR)/impairment_engine.gds: $(TOP_ROUTE_DIR)/9_final.odb $(TOP_FINAL_DIR)/impairment_engine.def flow/common/gds.py \
    $(TOP_PARTITION_GDS)
	@echo "gds impairment_engine: $(TOP_FINAL_DIR)/gds.log"
	@klayout -zz -r flow/common/gds.py \
	    -rd def=$(TOP_FINAL_DIR)/impairment_engine.def -rd output=$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	              $(foreach macro,fakeram7_256x34 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
	              $(foreach block,lane_pair statistics,$(abspath build/$(block)/$(TOP_PARTITION_VIEWS)/$(block).lef))" \
	    -rd gds="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)" \
	    -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	    > $(TOP_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(TOP_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@! grep -h 'Macro not found' $(TOP_FINAL_DIR)/gds.log || { rm -f $@; exit 1; }
	@grep -h '^gds: ' $(TOP_FINAL_DIR)/gds.log

route-impairment_engine: $(TOP_FINAL_DIR)/impairment_engine.gds

picture-routed-impairment_engine: $(TOP_FINAL_DIR)/impairment_engine.def
	@mkdir -p doc/images
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=doc/images/impairment_engine_routed.png \
	    PICTURE_LEFS="$(foreach block,lane_pair statistics,build/$(block)/$(TOP_PARTITION_VIEWS)/$(block).lef)" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    timeout 300 $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > $(TOP_FINAL_DIR)/picture.log 2>&1 || { tail -n 20 $(TOP_FINAL_DIR)/picture.log; exit 1; }
	@echo "picture of impairment_engine: doc/images/impairment_engine_routed.png"

.PHONY: route-impairment_engine picture-routed-impairment_engine

# -----------------------------------------------------------------------------
# Partitions: clock tree to GDS
# -----------------------------------------------------------------------------
# The stages after placement save build/LEVEL/route/STAGE.odb and run again by
# the same digest rule as the placement stages. The final stage writes the
# DEF and netlist to build/LEVEL/final, where the GDS is streamed too.
PARTITION_LEVELS := lane_pair statistics

partition_environment = $(call layout_environment,$(1)) ROUTE_DIR=build/$(1)/route FINAL_DIR=build/$(1)/final \
                        VIEWS_DIR=build/$(1)/views

# $(1) level, $(2) stage, $(3) script, $(4) digest of the stage before, $(5) its database
define partition_stage
build/$(1)/route/digest/$(2): FORCE $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(4) | build/$(1)/route/digest
	@digest=$$$$( { cat $(LAYOUT_COMMON) flow/$(1)/settings.tcl flow/$(1)/$(3).tcl \
	    $(LAYOUT_NETLIST_$(1)) $(LAYOUT_SDC_$(1)) $(4); $(ROUTER) --version; } | sha256sum | cut -c1-64); \
	if [ "$$$$digest" != "$$$$(cat $$@ 2>/dev/null)" ]; then echo "$$$$digest" > $$@; fi

build/$(1)/route/$(2).odb: build/$(1)/route/digest/$(2) $(5)
	@echo "layout $(1) $(2): build/$(1)/route/$(2).log"
	@$(call partition_environment,$(1)) $(call layout_run,$(1)) -log build/$(1)/route/$(2).log \
	    flow/$(1)/$(3).tcl > /dev/null 2>&1 \
	    || { grep -v '^read \|^wrote ' build/$(1)/route/$(2).log | tail -n 20; rm -f $$@; exit 1; }
	@grep -ah '^timing \|^clock \|^route: \|^delay cells: ' build/$(1)/route/$(2).log || true
endef

build/%/route/digest:
	@mkdir -p $@

$(foreach level,$(PARTITION_LEVELS),\
  $(eval $(call partition_stage,$(level),6_cts,cts,build/$(level)/place/digest/5_place,build/$(level)/place/5_place.odb)) \
  $(eval $(call partition_stage,$(level),7_global_route,global_route,build/$(level)/route/digest/6_cts,build/$(level)/route/6_cts.odb)) \
  $(eval $(call partition_stage,$(level),8_detailed_route,detailed_route,build/$(level)/route/digest/7_global_route,build/$(level)/route/7_global_route.odb)) \
  $(eval $(call partition_stage,$(level),8_trim,trim,build/$(level)/route/digest/8_detailed_route,build/$(level)/route/8_detailed_route.odb)) \
  $(eval $(call partition_stage,$(level),9_final,final,build/$(level)/route/digest/8_trim,build/$(level)/route/8_trim.odb)) \
  $(eval build/$(level)/final/$(level).def: build/$(level)/route/9_final.odb))

# Each cell stays an instance of the kit's layout. The kit's memories have
# none and stay empty.
PARTITION_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,fakeram7_256x34 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
PARTITION_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define partition_gds
build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def build/$(1)/route/9_final.odb flow/common/gds.py
	@echo "gds $(1): build/$(1)/final/gds.log"
	@klayout -zz -r flow/common/gds.py -rd def=build/$(1)/final/$(1).def -rd output=$$@ \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PARTITION_LEFS)" -rd gds="$(PARTITION_CELL_GDS)" \
	    -rd allow_empty='^fakeram' > build/$(1)/final/gds.log 2>&1 \
	    || { tail -n 20 build/$(1)/final/gds.log; rm -f $$@; exit 1; }
	@grep -h '^gds: ' build/$(1)/final/gds.log

picture-routed-$(1): build/$(1)/final/$(1).def build/$(1)/route/9_final.odb
	@mkdir -p doc/images
	@PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=build/$(1)/final/$(1).def PICTURE_PNG=doc/images/$(1)_routed.png PICTURE_LEFS="" \
	    PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	    timeout 300 $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl \
	    > build/$(1)/final/picture.log 2>&1 || { tail -n 20 build/$(1)/final/picture.log; exit 1; }
	@echo "picture of $(1): doc/images/$(1)_routed.png"

route-$(1): build/$(1)/final/$(1).gds
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call partition_gds,$(level))))

# -----------------------------------------------------------------------------
# Partitions: hand-off views
# -----------------------------------------------------------------------------
# One session a corner from the routed database, as for the placed
# abstracts. The slow session also writes the LEF, the netlist and the SDC.
define partition_views
build/$(1)/views/$(1)_$(2).lib: build/$(1)/route/9_final.odb flow/$(1)/views.tcl $(LAYOUT_COMMON) $(LAYOUT_SDC_$(1))
	@mkdir -p build/$(1)/views
	@echo "views $(1) $(2): build/$(1)/views/views_$(2).log"
	@$(call partition_environment,$(1)) MODE=func SDC_FOR_VIEWS=1 VIEW_CORNER=$(2) $(call layout_run,$(1)) \
	    -log build/$(1)/views/views_$(2).log flow/$(1)/views.tcl > /dev/null 2>&1 \
	    || { tail -n 20 build/$(1)/views/views_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach level,$(PARTITION_LEVELS),\
  $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(eval $(call partition_views,$(level),$(corner)))) \
  $(eval build/$(level)/views/$(level).lef: build/$(level)/views/$(level)_slow.lib) \
  $(eval views-$(level): build/$(level)/final/$(level).gds \
      $(foreach corner,$(LAYOUT_VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).lib)))

handoff: $(addprefix views-,$(PARTITION_LEVELS)) views-impairment_engine

.PHONY: handoff $(addprefix route-,$(PARTITION_LEVELS)) $(addprefix views-,$(PARTITION_LEVELS)) \
        $(addprefix picture-routed-,$(PARTITION_LEVELS))

# -----------------------------------------------------------------------------
# Flat timing across both levels
# -----------------------------------------------------------------------------
# The routed top with each partition's routed netlist and parasitics in
# place of its abstract, one session for each corner and mode. Every
# session runs, and the budget table then holds every port group of every
# instance to its budgets.
STA              ?= sta
FLAT_OUT         := build/flat_timing
FLAT_CORNERS     := slow fast
FLAT_MODES       := func shift
FLAT_PARTITIONS  ?= lane_pair=build/lane_pair/views statistics=build/statistics/views
FLAT_TOP_SPEF    ?= $(TOP_FINAL_DIR)/impairment_engine.spef

flat-timing: $(TOP_FINAL_DIR)/impairment_engine.def $(TOP_VIEW_FILES)
	@mkdir -p $(FLAT_OUT)
	@failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    rm -f $(FLAT_OUT)/ports_$${corner}_$${mode}.txt; \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(FLAT_OUT) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/impairment_engine.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	    taskset -c $(LAYOUT_CPUS_impairment_engine) $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	        -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$${corner}_$${mode}.log 2>&1 \
	        || { grep -v '^Warning' $(FLAT_OUT)/$${corner}_$${mode}.log | tail -n 3; \
	             echo "flat timing $$corner $$mode: FAIL"; failed=1; }; \
	    head -n 1 $(FLAT_OUT)/ports_$${corner}_$${mode}.txt 2>/dev/null; \
	done; done; \
	python3 scripts/budget_table.py $(FLAT_OUT) > $(FLAT_OUT)/budgets.txt || failed=1; \
	tail -n 1 $(FLAT_OUT)/budgets.txt; exit $$failed

# The flat timing record: the budget table against an earlier flat timing
# run, then every corner and mode's port table with the worst setup path
# that crosses each boundary
FLAT_BEFORE ?= build/flat_f2
FLAT_RECORD ?= runs/impairment_engine_flat_timing_fifth.txt

flat-record:
	@{ echo "Generated by make flat-record (scripts/budget_table.py) from the flat timing tables in"; \
	   echo "$(FLAT_BEFORE) (before) and $(FLAT_OUT) (after)."; echo; \
	   python3 scripts/budget_table.py $(FLAT_BEFORE) $(FLAT_OUT); echo; \
	   for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	       cat $(FLAT_OUT)/ports_$${corner}_$${mode}.txt; echo; done; done; } > $(FLAT_RECORD)
	@echo "flat timing record: $(FLAT_RECORD)"

# -----------------------------------------------------------------------------
# Delay cells by the hold path that they protect
# -----------------------------------------------------------------------------
# Each partition's delay cells against its own constraints, and the top's in
# flat timing, at both corners and in both modes, then one table by level
# and class. The flat sessions run side by side on two cores each.
DELAY_OUT     := build/delay_cells
DELAY_FLAT_CPUS := fast_func=0-1 fast_shift=2-3 slow_func=4-5 slow_shift=6-7

delay-cells: $(TOP_FINAL_DIR)/impairment_engine.def $(TOP_VIEW_FILES)
	@rm -rf $(DELAY_OUT) && mkdir -p $(DELAY_OUT)/flat
	@failed=0; for level in $(PARTITION_LEVELS); do for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	    DELAY_LEVEL=$$level DELAY_VIEWS=build/$$level/views DELAY_CORNER=$$corner DELAY_MODE=$$mode \
	    DELAY_OUT=$(DELAY_OUT)/$${level}_$${corner}_$${mode}.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	    taskset -c $(LAYOUT_CPUS_impairment_engine) $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	        -exit scripts/delay_cells.tcl > $(DELAY_OUT)/$${level}_$${corner}_$${mode}.log 2>&1 \
	        || { tail -n 3 $(DELAY_OUT)/$${level}_$${corner}_$${mode}.log; failed=1; }; \
	done; done; done; \
	for pair in $(DELAY_FLAT_CPUS); do \
	    session=$${pair%%=*}; corner=$${session%%_*}; mode=$${session#*_}; \
	    ( PLATFORM_DIR=$(PLATFORM_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_OUT=$(DELAY_OUT)/flat \
	      FLAT_DELAY_CELLS=$(DELAY_OUT) FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/impairment_engine.v \
	      FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	      taskset -c $${pair#*=} $(STA) -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl \
	      > $(DELAY_OUT)/flat/$${session}.log 2>&1 ) & \
	done; wait; \
	for session in fast_func fast_shift slow_func slow_shift; do \
	    [ -s $(DELAY_OUT)/impairment_engine_$$session.tsv ] || { echo "delay cells: no top table for $$session"; failed=1; }; \
	done; \
	[ $$failed = 0 ] || exit 1; \
	files() { ls $(DELAY_OUT)/$$1_*_*.tsv | grep -v _ports | tr '\n' , | sed 's/,$$//'; }; \
	python3 scripts/delay_cell_table.py --rst "lane pair:lane_pair=$$(files lane_pair)" \
	    "statistics:statistics=$$(files statistics)" "top:impairment_engine=$$(files impairment_engine)" \
	    > $(DELAY_OUT)/table.rst && cat $(DELAY_OUT)/table.rst

.PHONY: flat-timing flat-record delay-cells
