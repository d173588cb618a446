# =============================================================================
# extraction.mk : the top's extraction against sign-off's
# =============================================================================
# Totals per net from both SPEF files, then clock arrivals at every clock sink
# under each of them, one router session a file and corner. The inputs are
# not prerequisites, so that a missing one fails the target and never starts
# a layout or sign-off run.
EXTRACTION_OUT          ?= build/extraction
EXTRACTION_BUILD        ?= build
EXTRACTION_FLOW_SPEF    ?= $(EXTRACTION_BUILD)/impairment_engine/final/impairment_engine.spef
EXTRACTION_SIGNOFF_DIR  ?= $(EXTRACTION_BUILD)/signoff/impairment_engine$(SIGNOFF_RUN_SUFFIX)/parasitics
EXTRACTION_SIGNOFF_SPEF ?= $(EXTRACTION_SIGNOFF_DIR)/SS.spef
EXTRACTION_DATABASE     ?= $(EXTRACTION_BUILD)/impairment_engine/route/9_final.odb
EXTRACTION_VIEWS        ?= $(foreach block,lane_pair statistics,$(block)=$(EXTRACTION_BUILD)/$(block)/views)
EXTRACTION_NETS         ?=
EXTRACTION_EVERY        ?= 50
EXTRACTION_CPUS         ?= 12-14
EXTRACTION_THREADS      ?= 3

# The top's crossing hold margin (crossing_hold_margin, 0 ps) rests on the
# two extractions' clock arrivals agreeing, to the rounding of the report
EXTRACTION_LIMIT_PS     ?= 0.05

# Sign-off writes one SPEF a corner
extraction_signoff_slow = $(EXTRACTION_SIGNOFF_DIR)/SS.spef
extraction_signoff_fast = $(EXTRACTION_SIGNOFF_DIR)/FF.spef
extraction_flow_slow    = $(EXTRACTION_FLOW_SPEF)
extraction_flow_fast    = $(EXTRACTION_FLOW_SPEF)

# $(1) source (flow or signoff), $(2) corner
define extraction_session
	@PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_OUT=$(EXTRACTION_OUT) ARRIVAL_CORNER=$(2) ARRIVAL_NAME=$(1)_$(2) \
	    ARRIVAL_DATABASE=$(EXTRACTION_DATABASE) ARRIVAL_SPEF=$(extraction_$(1)_$(2)) \
	    ARRIVAL_VIEWS="$(EXTRACTION_VIEWS)" \
	    taskset -c $(EXTRACTION_CPUS) $(ROUTER) -no_init -no_splash -threads $(EXTRACTION_THREADS) \
	    -exit scripts/extraction_clock_arrivals.tcl > $(EXTRACTION_OUT)/$(1)_$(2).log 2>&1 \
	    || { grep -h '^Error' $(EXTRACTION_OUT)/$(1)_$(2).log | tail -n 3; \
	         echo "clock arrivals $(1) $(2) FAIL: $(EXTRACTION_OUT)/$(1)_$(2).log"; exit 1; }

endef

define extraction_difference
	@PLATFORM_DIR=$(PLATFORM_DIR) ARRIVAL_OUT=$(EXTRACTION_OUT) ARRIVAL_LABEL=arrivals_$(1) ARRIVAL_LIMIT_PS=$(EXTRACTION_LIMIT_PS) \
	    ARRIVAL_FIRST=$(EXTRACTION_OUT)/flow_$(1).rows ARRIVAL_SECOND=$(EXTRACTION_OUT)/signoff_$(1).rows \
	    $(ROUTER) -no_init -no_splash -threads 1 -exit scripts/extraction_clock_arrivals.tcl \
	    > $(EXTRACTION_OUT)/arrivals_$(1).log 2>&1; status=$$?; \
	    grep -h '^clock arrivals \|^Error' $(EXTRACTION_OUT)/arrivals_$(1).log; exit $$status

endef

extraction-compare:
	@mkdir -p $(EXTRACTION_OUT)
	$(foreach corner,slow fast,$(foreach source,flow signoff,$(call extraction_session,$(source),$(corner))))
	@taskset -c $(EXTRACTION_CPUS) python3 scripts/extraction_compare.py \
	    $(EXTRACTION_FLOW_SPEF) $(EXTRACTION_SIGNOFF_SPEF) --clock-nets $(EXTRACTION_OUT)/clock_nets.txt \
	    --every $(EXTRACTION_EVERY) $(foreach net,$(EXTRACTION_NETS),--net '$(net)') \
	    --output $(EXTRACTION_OUT)/totals.txt
	$(foreach corner,slow fast,$(call extraction_difference,$(corner)))

.PHONY: extraction-compare
