# =============================================================================
# formal.mk : the proofs of formal/ on the checkout's own RTL
# =============================================================================
FORMAL_BUILD   := build/formal
FORMAL_TASKS   := partition_guarantees.lane_pair partition_guarantees.statistics \
                  top_interfaces.bounded top_interfaces.induction \
                  descriptor_port.bounded descriptor_port.induction
FORMAL_RESULTS := $(addprefix $(FORMAL_BUILD)/,$(addsuffix .result,$(FORMAL_TASKS)))

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------
# The jobs name their sources as ../rtl, so rtl/ and formal/ are copied side
# by side. Every task runs again on each call, and one that ends in anything
# but PASS (a counterexample, an undecided induction, a time-out or an error)
# fails the target once all tasks have ended.
$(FORMAL_BUILD)/sources:
	@rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	@cp -r rtl formal $(FORMAL_BUILD)/
	@touch $@

$(FORMAL_BUILD)/%.result: $(FORMAL_BUILD)/sources
	@start=$$(date +%s); \
	cd $(FORMAL_BUILD)/formal && sby -f $(basename $*).sby $(subst .,,$(suffix $*)) > $*.log 2>&1; \
	status=$$(cut -d ' ' -f 1 $(basename $*)_$(subst .,,$(suffix $*))/status 2>/dev/null); \
	printf '%-22s %-12s %-8s %6d s\n' $(basename $*) $(subst .,,$(suffix $*)) $${status:-ERROR} $$(( $$(date +%s) - start )) > $(CURDIR)/$@

formal: $(FORMAL_RESULTS)
	@cat $^
	@awk '$$3 != "PASS" { failed++ } END { if (failed) { print "formal: " failed " of " NR " tasks did not pass"; exit 1 } print "formal: all " NR " tasks passed" }' $^

# -----------------------------------------------------------------------------
# Failing patches
# -----------------------------------------------------------------------------
# Each property is seen to fail on a patched copy of the sources
formal-demos:
	@rm -rf build/formal_demos && mkdir -p build/formal_demos
	@tests/mutants/run_formal_demos.sh $(abspath build/formal_demos)

.PHONY: formal formal-demos $(FORMAL_BUILD)/sources
