# =============================================================================
# Makefile : synthesis, layout and sign-off of Headsail-IMP
# =============================================================================
# The tools behind synthesis, the router and the simulator are set in
# tools/tools.mk, the layout stages in flow/flow.mk.

LEVELS     := lane_pair statistics impairment_engine
PARTITIONS := lane_pair statistics

.DEFAULT_GOAL := help
SHELL         := /bin/bash

include tools/tools.mk
include tools/sim_checks.mk
include tools/eco.mk
include flow/flow.mk
include flow/handoff.mk
include flow/eco.mk
include flow/derivative.mk
include flow/formal.mk
include scripts/checks.mk
include scripts/clock_checks.mk
include scripts/extraction.mk
include scripts/bench_f128.mk

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(addprefix synth-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth/$(level).v))

# -----------------------------------------------------------------------------
# Sign-off checks
# -----------------------------------------------------------------------------
# Constraints and taps before routing: on the placed DEF where the layout
# has written one, else on the synthesized netlist.
$(foreach level,$(LEVELS),$(eval EARLY_DATABASE_$(level) ?= $$(wildcard build/$(level)/place/$(level).def)))

define signoff_rules
early-$(1): synth-$(1)
	signoff run signoff/$(1).toml --early $$(or $$(EARLY_DATABASE_$(1)),build/$(1)/synth/$(1).v) --out build/signoff_early/$(1)

bench-$(1):
	signoff run signoff/$(1).toml --only lock,design,bench,coverage --out build/signoff_only/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))
early: $(addprefix early-,$(LEVELS))

# Design, testbench and coverage at every level, coverage since the RTL
# freeze
bench: $(addprefix bench-,$(LEVELS))

# The top level's draw covers the RTL of every level
mutants:
	signoff run signoff/impairment_engine.toml --only mutants --out build/signoff_mutants/impairment_engine

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------
# Every level is rebuilt from its sources to GDS, then the sign-off command
# runs whole on both partitions side by side, while the top's change in
# metal (release 1.3.1) is made on the routed top, then on the top beside
# the partitions' runs in the change's patched copy, then on the changed top
# beside its views and the scan shift simulations, and the project's own
# checks follow. Every step runs even after a failure; the summary counts
# them and its logs are in build/signoff_steps.
SIGNOFF_THREADS ?= 4
SIGNOFF_STEPS   := handoff route-impairment_engine signoff-lane_pair+signoff-statistics+eco \
                   signoff-impairment_engine+signoff-eco-lane_pair+signoff-eco-statistics \
                   signoff-eco+eco-views+scan-shift-lane_pair+scan-shift-statistics+scan-shift-impairment_engine \
                   reset-x+reset-x-netlist+flat-timing+clock-report+top-view-check \
                   slvt-share+utilization+channel-widths+ir-split-eco+spare-cells+instance-widths extraction-compare

# SIGNOFF_RELEASE=1 runs each level against the release bars, with nothing
# left open, and SIGNOFF_RECORD=1 renews each level's figures in
# runs/signoff.csv (the change's levels in its patched copy)
SIGNOFF_RELEASE ?=
$(foreach level,$(LEVELS),$(eval signoff-$(level): ; \
    signoff run signoff/$(level).toml $$(if $$(SIGNOFF_RELEASE),--release) $$(if $$(SIGNOFF_RECORD),--record) \
        -j $$(SIGNOFF_THREADS) --out build/signoff/$(level)))

# The simulations take the routed netlists
signoff:
	@SCAN_STAGE=final RESET_X_STAGE=final STEPS_DIR=build/signoff_steps .ci/steps $(SIGNOFF_STEPS)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Steps joined by '+' run side by side, each with its log under build/ci.
# Mutants wait for a passing bench, and the equivalence proof takes the
# netlist of the lane pair's placement.
CI_PLACEMENT       ?= place-lane_pair
CI_PLACED_NETLIST  ?= build/lane_pair/place/lane_pair.v
CI_FLOORPLAN_CHECK ?= check-floorplan
CI_STEPS := bench-lane_pair+bench-statistics+bench-impairment_engine+bench-eco+bench-f512+instance-widths mutants \
            $(CI_PLACEMENT) equivalence-lane_pair \
            early-lane_pair+early-statistics+early-impairment_engine $(CI_FLOORPLAN_CHECK)

ci:
	@CI_PLACED_NETLIST=$(CI_PLACED_NETLIST) .ci/steps $(CI_STEPS)

# -----------------------------------------------------------------------------
# Help
# -----------------------------------------------------------------------------
help:
	@echo "synth-LEVEL            synthesis of lane_pair, statistics or impairment_engine (synth: all)"
	@echo "early-LEVEL            sign-off's early run on the level's placed DEF or netlist (early: all)"
	@echo "bench-LEVEL            sign-off's lock, design, bench and coverage checks (bench: all)"
	@echo "mutants                sign-off's mutants at the top level"
	@echo "equivalence-lane_pair  the lane pair's netlist proved equal to its RTL"
	@echo "signoff                every level to GDS, sign-off of each level and the own checks"
	@echo "ci                     the steps of continuous integration, with a pass/fail summary"
	@echo "reset-x, scan-shift    the project's own four-state reset and scan shift simulations"
	@echo "own-checks             SLVT share, utilization, channel widths, IR split and power split of the last layouts"
	@echo "clock-report           insertion delay and skew at port registers of every level, by corner and mode"
	@echo "clock-trees            levels, clusters and trunks of every clock tree at both corners"
	@echo "clock-power            clock network power of every level on the sign-off's workload activity"
	@echo "handoff                hand-off views of both partitions and of the top"
	@echo "eco                    the top's change in metal: patch, proof, spares, routing, GDS and patched copy"
	@echo "signoff-eco, eco-views sign-off of the change in its patched copy; its views and their check"
	@echo "bench-eco              lock, design and bench of the change in its patched copy, as CI runs them"
	@echo "f512-TARGET            TARGET in the copy of the derivative at 512 flows per port (flow/derivative.mk)"
	@echo "signoff-f512           the derivative's layout, sign-off of each level and its own checks"
	@echo "bench-f512             lock, design, bench and coverage of the derivative, as CI runs them"
	@echo "state-loop             worst write and read paths of the lane pair's flow-state loop at placement"
	@echo "flat-timing            flat timing of the routed block, with every partition instance held to its budgets"
	@echo "spare-cells            spare cells of every level, their reach, area and leakage"
	@echo "extraction-compare     the top's extraction against sign-off's, net by net and at every clock sink"
	@echo "top-view-check         the top's timing views against flat timing at every port"
	@echo "formal, formal-demos   the proofs of formal/ on the checkout's RTL; each property failing on a patch"
	@echo "instance-widths        every partition's and the top's ports against the widths their parents give them"
	@echo "bench-f128             every bench run on the RTL, with the bench at 128 flows set at the top alone"
	@echo "Tools and their own targets: tools/README.rst; layout stages: flow/flow.mk"

SIGNOFF_PHONY := signoff $(addprefix signoff-,$(LEVELS))
.PHONY: $(SIGNOFF_PHONY) synth early bench mutants equivalence-lane_pair ci help \
        $(addprefix synth-,$(LEVELS)) $(addprefix early-,$(LEVELS)) $(addprefix bench-,$(LEVELS))
