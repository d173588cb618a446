# =============================================================================
# bench_f128.mk : testbench runs at 128 flows per port
# =============================================================================
# make bench-f128 runs every bench run of the design description on the RTL,
# BENCH_F128_JOBS at a time, with the bench patched to 128 flows. The RTL keeps
# its default of 256 flows and the bench sets no parameter, so the design
# under test stays at 256 flows. The Makefile reads this file, and it also
# works with make -f.
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif
ifeq ($(filter tools/sim_checks.mk,$(MAKEFILE_LIST)),)
include tools/sim_checks.mk
endif

BENCH_F128_DIR     ?= $(CHECKS_DIR)/bench_f128
BENCH_F128_JOBS    ?= 4
BENCH_F128_OPTIONS ?=

# RTL, then the patched bench, as the design description lists them
f128_design = json.load(open("designs/impairment_engine.json"))
f128_files  = python3 -c 'import json, sys; d = $(f128_design); \
    print("\n".join(list(dict.fromkeys(d["files"])) + [sys.argv[1] + f[2:] if f.startswith("tb/") else f for f in d["bench"]["files"]]))'
f128_runs   = python3 -c 'import json; print("\n".join($(f128_design)["bench"]["plusargs"]))'

# The loop waits for a free job with wait -n, which needs bash
bench-f128: SHELL := /bin/bash
bench-f128:
	@set -e; dir=$(BENCH_F128_DIR); rm -rf $$dir; mkdir -p $$dir/tb; \
	cp tb/*.sv $$dir/tb/; \
	patch -s -p2 -d $$dir/tb < tests/flows_128/bench.patch; \
	$(call check_models,BENCH-F128); \
	{ $(f128_files) $$dir/tb; printf '%s\n' $(MEMORY_MODELS); } > $$dir/files.f; \
	$(f128_runs) > $$dir/runs.txt; \
	\
	running=0; \
	while read -r plusarg; do \
	    name=$${plusarg#+test=}; name=$${name//[^A-Za-z0-9_]/_}; \
	    if [ $$running -ge $(BENCH_F128_JOBS) ]; then wait -n; running=$$((running - 1)); fi; \
	    ( mkdir -p $$dir/$$name; start=$$SECONDS; verdict=FAIL; \
	      if SIMULATOR=$(SIMULATOR) tools/sim_check.sh BENCH $$dir/$$name/sim.log -f $$dir/files.f \
	          $(SIM_OPTIONS) $(BENCH_F128_OPTIONS) $$plusarg > $$dir/$$name/check.txt 2>&1; then verdict=PASS; fi; \
	      echo "$$verdict $$((SECONDS - start))" > $$dir/$$name/result.txt ) < /dev/null & \
	    running=$$((running + 1)); \
	done < $$dir/runs.txt; \
	wait; \
	\
	total=0; passed=0; \
	while read -r plusarg; do \
	    name=$${plusarg#+test=}; name=$${name//[^A-Za-z0-9_]/_}; total=$$((total + 1)); \
	    verdict=FAIL; seconds=-; detail="no result"; \
	    if [ -s $$dir/$$name/result.txt ]; then read -r verdict seconds < $$dir/$$name/result.txt; fi; \
	    if [ "$$verdict" = PASS ]; then passed=$$((passed + 1)); detail=""; \
	    elif [ -s $$dir/$$name/check.txt ]; then detail=$$(tail -n 1 $$dir/$$name/check.txt); fi; \
	    printf 'bench-f128 %-14s %-4s %6s s%s\n' "$$name" "$$verdict" "$$seconds" "$${detail:+  $$detail}"; \
	done < $$dir/runs.txt; \
	if [ $$total -eq 0 ]; then echo "bench-f128 FAIL: the design description lists no bench runs"; exit 1; fi; \
	if [ $$passed -ne $$total ]; then \
	    echo "bench-f128 FAIL: $$passed of $$total runs passed at 128 flows per port (logs in $$dir)"; exit 1; fi; \
	echo "bench-f128 PASS: $$total of $$total runs passed at 128 flows per port"

.PHONY: bench-f128
