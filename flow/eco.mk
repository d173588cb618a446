# =============================================================================
# eco.mk : the top's metal change, its layout and patched copy
# =============================================================================
# The change is a script on the routed top of the base release. Its patch is
# found and mapped onto the spare types by tools/eco.mk (eco-patch), each
# patch cell then takes a placed spare, and only the changed nets are
# routed again. ECO_DIR holds everything that the change builds.
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_START_DIR := $(ECO_DIR)/start
ECO_BASE      ?= $(TOP_ROUTE_DIR)/9_final.odb
ECO_BASE_DEF  ?= $(TOP_FINAL_DIR)/impairment_engine.def
ECO_PROJECT   ?= $(abspath ..)/$(notdir $(CURDIR))_$(ECO_NAME)

eco_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(foreach macro,fakeram7_256x34 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
           $(foreach block,lane_pair statistics,build/$(block)/$(TOP_PARTITION_VIEWS)/$(block).lef)

# -----------------------------------------------------------------------------
# Start, assignment and layout
# -----------------------------------------------------------------------------
# Each patch cell takes the nearest free spare of its type to the middle of
# its pins. Where a type runs short or its spare lies over ECO_MAX_DISTANCE
# from its cell, the assignment names the type and stops with exit 3. Two
# spares 70 um away put 140 um of wire on a net of an x1 flop and took its
# slew to 434 ps against the limit of 320 (run F10), so spares are taken
# within 60 um.
ECO_MAX_DISTANCE ?= 60

eco-assign:
	@rm -rf $(ECO_DIR)/assign && mkdir -p $(ECO_DIR)/assign
	@python3 scripts/eco_assign.py --def $(ECO_BASE_DEF) --lefs "$(eco_lefs)" \
	    --patch $(ECO_PATCH_DIR)/eco_patch.json --mapped $(ECO_MAPPED) --max-distance $(ECO_MAX_DISTANCE) \
	    --tcl $(ECO_DIR)/assign/plan.tcl --report $(ECO_DIR)/assign/assignment.txt --barred $(ECO_DIR)/assign/barred.txt

# The base's DEF is kept as the start that sign-off's frozen check compares
# with. Only the changed nets are routed again.
eco-layout:
	@rm -rf $(ECO_START_DIR) $(ECO_ROUTE_DIR) $(ECO_FINAL_DIR)
	@mkdir -p $(ECO_START_DIR) $(ECO_ROUTE_DIR) $(ECO_FINAL_DIR)
	@cp $(ECO_BASE_DEF) $(ECO_START_DIR)/impairment_engine.def
	@echo "layout impairment_engine eco: $(ECO_ROUTE_DIR)/eco.log"
	@$(call layout_environment,impairment_engine) ROUTE_DIR=$(ECO_ROUTE_DIR) FINAL_DIR=$(ECO_FINAL_DIR) \
	    ECO_DIR=$(ECO_DIR) ECO_BASE=$(ECO_BASE) ECO_PLAN=$(ECO_DIR)/assign/plan.tcl \
	    $(call layout_run,impairment_engine) -log $(ECO_ROUTE_DIR)/eco.log flow/impairment_engine/eco.tcl \
	    > /dev/null 2>&1 || { grep -v '^read \|^wrote ' $(ECO_ROUTE_DIR)/eco.log | tail -n 20; exit 1; }
	@grep -h '^eco\|^timing \|^clock tree ' $(ECO_ROUTE_DIR)/eco.log
	@python3 scripts/eco_wires.py $(ECO_FINAL_DIR)/impairment_engine.def | tee $(ECO_DIR)/wires.txt

# The merged layout, as the base's is streamed
eco-gds: $(TOP_PARTITION_GDS)
	@echo "gds impairment_engine eco: $(ECO_FINAL_DIR)/gds.log"
	@klayout -zz -r flow/common/gds.py \
	    -rd def=$(ECO_FINAL_DIR)/impairment_engine.def -rd output=$(ECO_FINAL_DIR)/impairment_engine.gds \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	              $(foreach macro,fakeram7_256x34 fakeram7_128x64 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef) \
	              $(foreach block,lane_pair statistics,$(abspath build/$(block)/$(TOP_PARTITION_VIEWS)/$(block).lef))" \
	    -rd gds="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PARTITION_GDS)" \
	    -rd allow_empty='$(TOP_GDS_ALLOW_EMPTY)' \
	    > $(ECO_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_FINAL_DIR)/gds.log; rm -f $(ECO_FINAL_DIR)/impairment_engine.gds; exit 1; }
	@! grep -h 'Macro not found' $(ECO_FINAL_DIR)/gds.log || { rm -f $(ECO_FINAL_DIR)/impairment_engine.gds; exit 1; }
	@grep -h '^gds: ' $(ECO_FINAL_DIR)/gds.log

# The whole change: patch and its proof, assignment, layout, GDS and the
# patched copy. A type that the assignment names is barred from the mapping
# and the patch is mapped and proved again, three rounds at most.
eco:
	@barred=""; for round in 1 2 3; do \
	    $(MAKE) --no-print-directory eco-patch-equivalence ECO_BARRED="$$barred" || exit 1; \
	    status=0; $(MAKE) --no-print-directory eco-assign || status=$$?; \
	    [ $$status -eq 0 ] && break; \
	    [ $$round -lt 3 ] && grep -q . $(ECO_DIR)/assign/barred.txt 2>/dev/null || exit 1; \
	    barred="$$barred $$(cat $(ECO_DIR)/assign/barred.txt)"; \
	    echo "eco: mapping again without$$barred"; \
	done
	@$(MAKE) --no-print-directory eco-layout
	@$(MAKE) --no-print-directory eco-gds
	@$(MAKE) --no-print-directory eco-project

# -----------------------------------------------------------------------------
# Hand-off views of the changed top
# -----------------------------------------------------------------------------
# The base's view and check targets, run on the change's database. Its
# routed database is never remade here.
ECO_VIEW_VARIABLES = TOP_ROUTE_DIR=$(ECO_ROUTE_DIR) TOP_FINAL_DIR=$(ECO_FINAL_DIR) TOP_VIEWS_DIR=$(ECO_DIR)/views \
                     TOP_VIEW_CHECK_OUT=$(ECO_DIR)/view_check -o $(ECO_ROUTE_DIR)/9_final.odb

eco-views:
	@$(MAKE) --no-print-directory $(ECO_VIEW_VARIABLES) views-impairment_engine top-view-check

# Pictures of the top's west strip and of the AXI slave, with the spare
# cells in yellow, those in use in red and the change's wires in green
ECO_PICTURES := strip:0,0,60,438.48,240 axi:0,185,50,255,700

eco-pictures:
	@mkdir -p doc/images
	@for picture in $(ECO_PICTURES); do \
	    name=$${picture%%:*}; set -- $$(echo $${picture#*:} | tr , ' '); \
	    $(PYTHON_EXE) scripts/eco_picture.py --def $(ECO_FINAL_DIR)/impairment_engine.def --lefs "$(eco_lefs)" \
	        --area "$$1 $$2 $$3 $$4" --width $$5 --png doc/images/impairment_engine_eco_$$name.png || exit 1; \
	done

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------
# The sign-off of the change runs in a copy of the project with the RTL and
# design patches applied, beside the project so that it stands where the
# project stands. The bench's patch goes onto a copy of the locked bench in
# bench/, so that tb/ stays as the lock has it. The copy's build folder is
# this build folder.
ECO_PATCHES := eco/$(ECO_NAME)

eco-project:
	@rm -rf $(ECO_PROJECT) && mkdir -p $(ECO_PROJECT)/bench
	@cp -r Makefile rtl tb designs signoff constraints models model doc tests scripts flow tools eco runs $(ECO_PROJECT)/
	@patch -s -p1 -d $(ECO_PROJECT) < $(ECO_PATCHES)/rtl.patch
	@patch -s -p1 -d $(ECO_PROJECT) < $(ECO_PATCHES)/design.patch
	@cp tb/*.sv $(ECO_PROJECT)/bench/
	@patch -s -p2 -d $(ECO_PROJECT)/bench < $(ECO_PATCHES)/bench.patch
	@ln -s $(abspath build) $(ECO_PROJECT)/build
	@echo "patched copy: $(ECO_PROJECT)"

# Sign-off of the change, from the patched copy. The partitions are signed
# off there first, because a partition's run holds the RTL and testbench
# that it was judged with, and the top's levels check compares them.
$(foreach level,lane_pair statistics,$(eval signoff-eco-$(level): ; \
    cd $$(ECO_PROJECT) && signoff run signoff/$(level).toml $$(if $$(SIGNOFF_RELEASE),--release) \
        $$(if $$(SIGNOFF_RECORD),--record) -j $$(SIGNOFF_THREADS) --out build/signoff/$(level)_eco))

signoff-eco:
	cd $(ECO_PROJECT) && signoff run signoff/impairment_engine_eco.toml $(if $(SIGNOFF_RELEASE),--release) \
	    $(if $(SIGNOFF_RECORD),--record) -j $(SIGNOFF_THREADS) --out build/signoff/impairment_engine_eco

# Lock, design and bench of the change, as CI runs them
bench-eco: eco-project
	cd $(ECO_PROJECT) && signoff run signoff/impairment_engine_eco.toml --only lock,design,bench \
	    --out build/signoff_only/impairment_engine_eco

.PHONY: eco eco-assign eco-layout eco-gds eco-views eco-pictures eco-project signoff-eco bench-eco \
        signoff-eco-lane_pair signoff-eco-statistics
