# =============================================================================
# eco.mk : functional ECO of the top from spare cells
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
ECO_NAME           ?= zero_seed
ECO_TOP            ?= impairment_engine
ECO_RTL_PATCH      ?= eco/$(ECO_NAME)/rtl.patch
ECO_BASE_NETLIST   ?= build/impairment_engine/final/impairment_engine.v
ECO_DIR            ?= build/eco
ECO_TARGET_NETLIST ?= $(ECO_DIR)/synth/$(ECO_TOP).v
ECO_PATCH_DIR      ?= $(ECO_DIR)/patch
ECO_MAP_DIR        ?= $(ECO_DIR)/map
ECO_MAPPED         ?= $(ECO_MAP_DIR)/eco_patch.v
ECO_BLACKBOXES     ?= $(SYNTH_BLACKBOXES_$(ECO_TOP))
ECO_BLACKBOX_RTL   ?= $(addprefix rtl/,$(addsuffix .sv,$(ECO_BLACKBOXES)))
ECO_CLOCKS         ?= $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("designs/$(ECO_TOP).json"))["clocks"]))')
ECO_HOLD           ?= scan_en=0
ECO_SCAN_INPUTS    ?= scan_in
ECO_SCAN_OUTPUTS   ?= scan_out

# The spare logic types that the layout places, all RVT. ECO_BARRED takes
# out the types that ran short or lay too far in an earlier assignment.
ECO_BARRED ?=
ECO_SPARE_CELLS ?= $(addsuffix _ASAP7_75t_R,NAND2x1 NOR2x1 NAND3x1 NOR3x1 NAND4xp75 NOR4xp75 \
                       AOI21x1 OAI21x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1 AO22x1 INVx1 INVx3 BUFx2 BUFx4)

# Cell functions: the first slow library of each group and flavour, as the
# layout reads them
ECO_LIBS ?= $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))

# -----------------------------------------------------------------------------
# Patch: synthesis of the changed RTL, difference, mapping
# -----------------------------------------------------------------------------
# The changed RTL is synthesized from a copy of the sources with the patch
# applied, with the settings of the level's own synthesis.
eco-patch:
	@set -eo pipefail; source=$(ECO_DIR)/source; rm -rf $$source $(ECO_DIR)/synth $(ECO_PATCH_DIR) $(ECO_MAP_DIR); \
	mkdir -p $$source $(ECO_DIR)/synth $(ECO_PATCH_DIR) $(ECO_MAP_DIR); \
	cp -r rtl constraints designs $$source/; mkdir $$source/tools; cp tools/synth.tcl $$source/tools/; \
	patch -s -p1 -d $$source < $(ECO_RTL_PATCH); \
	rtl=$$($(call design_files,$(ECO_TOP))); synth=$$(realpath $(ECO_DIR)/synth); \
	echo "synthesis of the changed $(ECO_TOP): $(ECO_DIR)/synth/synth.log"; \
	( cd $$source && MODE=func SYNTH_FILES="$$rtl" SYNTH_BLACKBOXES="$(ECO_BLACKBOXES)" \
	    SYNTH_SDC=constraints/$(ECO_TOP).sdc SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) \
	    $(SYNTHESIS) tools/synth.tcl $(ECO_TOP) $$synth > $$synth/synth.log 2>&1 ) \
	    || { tail -n 30 $(ECO_DIR)/synth/synth.log; exit 1; }; \
	grep -h "FLOW-040" $(ECO_DIR)/synth/synth.log; \
	python3 scripts/eco_patch.py find --base $(ECO_BASE_NETLIST) --target $(ECO_TARGET_NETLIST) --top $(ECO_TOP) \
	    --liberty $(ECO_LIBS) --blackbox $(ECO_BLACKBOXES) --blackbox-rtl $(ECO_BLACKBOX_RTL) --hold $(ECO_HOLD) \
	    --scan-port $(ECO_SCAN_INPUTS) $(ECO_SCAN_OUTPUTS) --out $(ECO_PATCH_DIR) | tee $(ECO_PATCH_DIR)/find.log; \
	echo "mapping onto spare cells: $(ECO_MAP_DIR)/map.log"; \
	ECO_SPARE_CELLS="$(filter-out $(ECO_BARRED),$(ECO_SPARE_CELLS))" $(SYNTHESIS) tools/eco_map.tcl $(ECO_PATCH_DIR)/eco_patch.v eco_patch $(ECO_MAP_DIR) \
	    > $(ECO_MAP_DIR)/map.log 2>&1 || { tail -n 30 $(ECO_MAP_DIR)/map.log; exit 1; }; \
	grep -h "FLOW-040" $(ECO_MAP_DIR)/map.log; cat $(ECO_MAP_DIR)/spare_counts.txt

# -----------------------------------------------------------------------------
# Proof: the patched base netlist against the changed RTL's netlist
# -----------------------------------------------------------------------------
# The mapped patch is added to a copy of the base netlist and proved equal to
# the changed netlist, register by register, with the scan outputs taken off
# both and scan_en held. The partitions stay black boxes, declared from the
# changed RTL. The checker refuses paths through the build link and inputs in
# its own folder, so it runs in the real folder with its inputs one below.
# $(1): folder, $(2): mapped patch; leaves the checker's exit in status.
define eco_proof
work=$$(realpath -m $(1)); rm -rf $$work; mkdir -p $$work/inputs; \
python3 scripts/eco_patch.py apply --base $(ECO_BASE_NETLIST) --top $(ECO_TOP) --patch $(ECO_PATCH_DIR)/eco_patch.json \
    --mapped $(2) --out $$work/patched.v > $$work/apply.log || { cat $$work/apply.log; exit 1; }; \
cat $$work/apply.log; \
cp $$work/patched.v $$work/inputs/patched.v; cp $(ECO_TARGET_NETLIST) $$work/inputs/target.v; \
for port in $(ECO_SCAN_OUTPUTS); do \
    for design in patched target; do \
        python3 tools/drop_port.py $$port $$work/inputs/$$design.v $$work/inputs/$$design.cut.v; \
        mv $$work/inputs/$$design.cut.v $$work/inputs/$$design.v; \
    done; \
done; \
rtl=$$($(call design_files,$(ECO_TOP)) | tr ' ' '\n' | sed "s|^|$(ECO_DIR)/source/|"); \
$(SYNTHESIS) ref --top $(ECO_TOP) $(addprefix --blackbox ,$(ECO_BLACKBOXES)) $(addprefix --remove-port ,$(ECO_SCAN_OUTPUTS)) \
    -o $$work/reference.v $$rtl > $$work/reference.log 2>&1 || { tail -n 20 $$work/reference.log; exit 1; }; \
cp $$work/reference.v.boxes $$work/inputs/boxes.v; \
{ echo "input_paths:"; \
  echo "  - ['inputs/target.v', 'inputs/boxes.v']"; \
  echo "  - ['inputs/patched.v', 'inputs/boxes.v']"; \
  echo "verilog_design1_top: '$(ECO_TOP)'"; \
  echo "verilog_design2_top: '$(ECO_TOP)'"; \
  echo "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(ECO_LIBS)))']"; \
  echo "registers: paired"; \
  echo "clock: ['$(subst $(space),'$(comma) ',$(strip $(ECO_CLOCKS)))']"; \
  echo "control_rule: off"; \
  echo "constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(ECO_HOLD))))}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(SYNTH_THREADS)"; \
  echo "report_json: report.json"; } > $$work/job.yaml; \
status=0; ( cd $$work && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 ) || status=$$?; \
grep -h "Found difference\|Verdict" $$work/equivalence.log | cut -c 1-300
endef

eco-patch-equivalence: eco-patch
	@set -e; $(call eco_proof,$(ECO_DIR)/equivalence,$(ECO_MAPPED)); \
	if [ $$status -ne 0 ]; then echo "equivalence of the patched $(ECO_TOP): FAIL (exit $$status)"; exit 1; fi; \
	echo "equivalence of the patched $(ECO_TOP): PASS"

# The same proof on a patch with one four-input NAND turned into a NOR, which
# must end as not equivalent (exit 1); no answer (exit 2) does not count.
eco-patch-equivalence-fault:
	@set -e; mkdir -p $(ECO_DIR)/fault; \
	sed '0,/NAND4xp75_ASAP7_75t_R/s//NOR4xp75_ASAP7_75t_R/' $(ECO_MAPPED) > $(ECO_DIR)/fault/eco_patch.v; \
	cmp -s $(ECO_MAPPED) $(ECO_DIR)/fault/eco_patch.v && { echo "the patch holds no NAND4xp75 to change"; exit 1; }; \
	$(call eco_proof,$(ECO_DIR)/fault/equivalence,$(ECO_DIR)/fault/eco_patch.v); \
	if [ $$status -ne 1 ]; then echo "equivalence of a wrong patch: FAULT NOT FOUND (exit $$status)"; exit 1; fi; \
	echo "equivalence of a wrong patch: FAIL as it must (exit 1)"

.PHONY: eco-patch eco-patch-equivalence eco-patch-equivalence-fault
