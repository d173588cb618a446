# =============================================================================
# handoff.mk : top-level hand-off views and their check against flat timing
# =============================================================================

TOP_VIEWS_DIR := build/impairment_engine/views

# -----------------------------------------------------------------------------
# Top level: hand-off views
# -----------------------------------------------------------------------------
# One router session a corner from the routed database, as for the
# partitions, with each partition's view of that corner as its timing. The
# slow session also writes the LEF, the netlist and the SDC of each mode.
define top_views
$(TOP_VIEWS_DIR)/impairment_engine_$(1).lib: $(TOP_ROUTE_DIR)/9_final.odb flow/impairment_engine/views.tcl \
    $(LAYOUT_COMMON) $(TOP_SCRIPTS) $(LAYOUT_SDC_impairment_engine) $(TOP_VIEW_FILES)
	@mkdir -p $(TOP_VIEWS_DIR)
	@echo "views impairment_engine $(1): $(TOP_VIEWS_DIR)/views_$(1).log"
	@$(top_environment) MODE=func SDC_FOR_VIEWS=1 VIEW_CORNER=$(1) VIEWS_DIR=$(TOP_VIEWS_DIR) \
	    $(call layout_run,impairment_engine) -log $(TOP_VIEWS_DIR)/views_$(1).log \
	    flow/impairment_engine/views.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(TOP_VIEWS_DIR)/views_$(1).log; rm -f $$@; exit 1; }
	@grep -h '^view ' $(TOP_VIEWS_DIR)/views_$(1).log || true
endef
$(foreach corner,$(LAYOUT_VIEW_CORNERS),$(eval $(call top_views,$(corner))))

$(addprefix $(TOP_VIEWS_DIR)/impairment_engine,.lef .v _func.sdc _shift.sdc): $(TOP_VIEWS_DIR)/impairment_engine_slow.lib

# The merged layout of the route stage, with the partitions' GDS in place
$(TOP_VIEWS_DIR)/impairment_engine.gds: $(TOP_FINAL_DIR)/impairment_engine.gds
	@mkdir -p $(@D)
	@cp $< $@

views-impairment_engine: $(TOP_VIEWS_DIR)/impairment_engine.gds \
    $(foreach corner,$(LAYOUT_VIEW_CORNERS),$(TOP_VIEWS_DIR)/impairment_engine_$(corner).lib)

.PHONY: views-impairment_engine

# -----------------------------------------------------------------------------
# Top level: timing views against flat timing
# -----------------------------------------------------------------------------
# Each port of the top is timed once through the view and once flat, at the
# slow and fast corners, one sta session each. The table fails wherever the
# view states less than flat timing. TOP_VIEW_CHECK_VIEWS names the views
# that are checked. top-view-check-grounded reads the flat side with the
# partitions' coupling grounded, which leaves it out at their port nodes.
TOP_VIEW_CHECK_VIEWS   ?= $(TOP_VIEWS_DIR)
TOP_VIEW_CHECK_OUT     ?= build/impairment_engine/view_check
TOP_VIEW_CHECK_CORNERS := slow fast

# $(1) output folder, $(2) coupling of the flat side
define top_view_check
	@mkdir -p $(1)
	@set -e; for corner in $(TOP_VIEW_CHECK_CORNERS); do for side in flat view; do \
	    rm -f $(1)/$${side}_$${corner}.txt; \
	    PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SIDE=$$side CHECK_CORNER=$$corner CHECK_OUT=$(1) FLAT_COUPLING=$(2) \
	    VIEWS_DIR=$(TOP_VIEW_CHECK_VIEWS) FLAT_TOP_NETLIST=$(TOP_FINAL_DIR)/impairment_engine.v \
	    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PARTITIONS="$(FLAT_PARTITIONS)" \
	    taskset -c $(LAYOUT_CPUS_impairment_engine) $(STA) -no_init -no_splash -threads $(LAYOUT_THREADS) \
	        -exit scripts/top_view_check.tcl > $(1)/$${side}_$${corner}.log 2>&1 \
	        || { grep -v '^Warning' $(1)/$${side}_$${corner}.log | tail -n 5; \
	             echo "top view check $$side $$corner: FAIL"; exit 1; }; \
	done; done
	@tclsh scripts/top_view_table.tcl $(1) "$(TOP_VIEW_CHECK_CORNERS)" \
	    $(1)/table.txt > $(1)/table.log 2>&1; \
	status=$$?; tail -n 1 $(1)/table.log; grep -h 'FAIL' $(1)/table.log; \
	echo "table: $(1)/table.txt"; exit $$status
endef

TOP_VIEW_CHECK_INPUTS := $(foreach corner,$(TOP_VIEW_CHECK_CORNERS),$(TOP_VIEWS_DIR)/impairment_engine_$(corner).lib) \
    $(TOP_VIEWS_DIR)/impairment_engine.v $(TOP_FINAL_DIR)/impairment_engine.def $(TOP_VIEW_FILES)

top-view-check: $(TOP_VIEW_CHECK_INPUTS)
	$(call top_view_check,$(TOP_VIEW_CHECK_OUT),kept)

top-view-check-grounded: $(TOP_VIEW_CHECK_INPUTS)
	$(call top_view_check,$(TOP_VIEW_CHECK_OUT)_grounded,grounded)

.PHONY: top-view-check top-view-check-grounded
