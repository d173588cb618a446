# =============================================================================
# derivative.mk : the derivative at 512 flows per port
# =============================================================================
# The derivative is built in a copy of the project beside it, with release
# 1.3.1's RTL and design changes and the derivative's patches applied and its own layout
# settings laid over the base's. The copy keeps the base's level and module
# names, and its build folder is build/f512 of this project, so every level
# of the derivative builds in a folder of its own.
F512_PROJECT  ?= $(abspath ..)/$(notdir $(CURDIR))_f512
F512_BUILD    ?= $(abspath build)/f512
F512_PATCHES  := derivative/f512
F512_LEVELS   := lane_pair_f512 statistics_f512 impairment_engine_f512

# -----------------------------------------------------------------------------
# Derivative copy
# -----------------------------------------------------------------------------
# tb/ stays as the lock has it. The bench is the locked bench in bench/ with
# release 1.3.1's patch and then the derivative's.
f512-project:
	@rm -rf $(F512_PROJECT) && mkdir -p $(F512_PROJECT)/bench $(F512_BUILD)
	@cp -r .ci Makefile rtl tb designs signoff constraints models model doc tests scripts flow tools eco derivative runs formal \
	    $(F512_PROJECT)/
	@patch -s -p1 -d $(F512_PROJECT) < eco/zero_seed/rtl.patch
	@patch -s -p1 -d $(F512_PROJECT) < eco/zero_seed/design.patch
	@patch -s -p1 -d $(F512_PROJECT) < $(F512_PATCHES)/rtl.patch
	@patch -s -p1 -d $(F512_PROJECT) < $(F512_PATCHES)/design.patch
	@cp tb/*.sv $(F512_PROJECT)/bench/
	@patch -s -p2 -d $(F512_PROJECT)/bench < eco/zero_seed/bench.patch
	@if [ -s $(F512_PATCHES)/bench.patch ]; then patch -s -p2 -d $(F512_PROJECT)/bench < $(F512_PATCHES)/bench.patch; fi
	@cp -r $(F512_PATCHES)/flow/. $(F512_PROJECT)/flow/
	@ln -s $(F512_BUILD) $(F512_PROJECT)/build
	@echo "derivative copy: $(F512_PROJECT)"

# make f512-TARGET runs TARGET in the derivative's copy
f512-%: f512-project
	@$(MAKE) --no-print-directory -C $(F512_PROJECT) $*

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# These rules run in the copy, where the design descriptions, RTL and bench
# are the derivative's. SIGNOFF_RECORD=1 renews the copy's
# runs/signoff.csv, which make f512-record brings back. A release run
# compares its figures with the record, so the record is renewed in a run
# of its own and the two cannot be asked for together.
SIGNOFF_RECORD ?=
ifneq ($(and $(SIGNOFF_RELEASE),$(SIGNOFF_RECORD)),)
$(error SIGNOFF_RELEASE and SIGNOFF_RECORD: a release run compares with the record, which is renewed in a run of its own)
endif
$(foreach level,$(F512_LEVELS),$(eval signoff-$(level): ; \
    signoff run signoff/$(level).toml $$(if $$(SIGNOFF_RELEASE),--release) $$(if $$(SIGNOFF_RECORD),--record) \
        -j $$(SIGNOFF_THREADS) --out build/signoff/$(level)))

F512_SIGNOFF_STEPS := handoff signoff-lane_pair_f512+signoff-statistics_f512+formal \
                      signoff-impairment_engine_f512+scan-shift-lane_pair+scan-shift-statistics+scan-shift-impairment_engine \
                      reset-x+reset-x-netlist+flat-timing+clock-report+top-view-check+top-view-check-grounded \
                      slvt-share+utilization+channel-widths+ir-split+power-split+spare-cells+instance-widths extraction-compare

signoff-f512: f512-project
	@$(MAKE) --no-print-directory -C $(F512_PROJECT) signoff SIGNOFF_STEPS="$(F512_SIGNOFF_STEPS)" SIGNOFF_RUN_SUFFIX=_f512

f512-record:
	@test -f $(F512_PROJECT)/runs/signoff.csv || { echo "no derivative copy: run make signoff-f512 first"; exit 1; }
	@cp $(F512_PROJECT)/runs/signoff.csv runs/signoff.csv
	@echo "runs/signoff.csv: the derivative copy's record"

# Lock, design, bench and coverage of the derivative, as CI runs them
bench-f512: f512-project
	cd $(F512_PROJECT) && signoff run signoff/impairment_engine_f512.toml --only lock,design,bench,coverage \
	    --out build/signoff_only/impairment_engine_f512

.PHONY: f512-project signoff-f512 bench-f512 f512-pictures f512-record $(addprefix signoff-,$(F512_LEVELS))

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
# The routed levels of the last derivative build, from its copy, into this
# project's doc/images with an f512_ prefix
F512_PICTURES := lane_pair statistics impairment_engine

f512-pictures:
	@test -d $(F512_PROJECT) || { echo "no derivative copy: run make signoff-f512 first"; exit 1; }
	@$(MAKE) --no-print-directory -C $(F512_PROJECT) $(addprefix picture-routed-,$(F512_PICTURES))
	@mkdir -p doc/images
	@for level in $(F512_PICTURES); do \
	    cp $(F512_PROJECT)/doc/images/$${level}_routed.png doc/images/f512_$${level}_routed.png; \
	    echo "picture of the derivative's $$level: doc/images/f512_$${level}_routed.png"; \
	done
