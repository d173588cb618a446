# =============================================================================
# bench_seed.mk : one testbench run on RTL with a chosen seed
# =============================================================================
# make -f scripts/bench_seed.mk bench-seed BENCH_TEST=upper_flows BENCH_SEED=3
# runs in the project or in the derivative's copy, whose design description
# names its own bench. The bench seeds its test process from +seed, and an
# empty BENCH_SEED leaves +seed out as sign-off does. The traffic feeders and
# the idle-cycle driver draw from the simulator's own seed, which
# BENCH_SIM_OPTIONS can set.
include tools/tools.mk
include tools/sim_checks.mk

BENCH_TEST        ?= workload
BENCH_SEED        ?= 1
BENCH_PERIOD_NS   ?= 1
BENCH_SIM_OPTIONS ?=
BENCH_RUN_DIR     ?= $(CHECKS_DIR)/bench_seed/$(BENCH_TEST)_seed$(BENCH_SEED)

# RTL, then the bench, as the design description lists them
bench_files = python3 -c 'import json; d = json.load(open("designs/impairment_engine.json")); \
    print("\n".join(list(dict.fromkeys(d["files"])) + d["bench"]["files"]))'

bench-seed:
	@set -e; mkdir -p $(BENCH_RUN_DIR); \
	$(call check_models,BENCH); \
	{ $(bench_files); printf '%s\n' $(MEMORY_MODELS); } > $(BENCH_RUN_DIR)/files.f; \
	SIMULATOR=$(SIMULATOR) tools/sim_check.sh BENCH $(BENCH_RUN_DIR)/sim.log -f $(BENCH_RUN_DIR)/files.f \
	    $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) \
	    +test=$(BENCH_TEST) $(if $(BENCH_SEED),+seed=$(BENCH_SEED)) +period_ns=$(BENCH_PERIOD_NS)

.PHONY: bench-seed
