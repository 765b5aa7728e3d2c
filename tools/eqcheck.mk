# ----------------------------------------------------------------------------
# eqcheck.mk
# Equivalence proof of a netlist against the RTL
# ----------------------------------------------------------------------------

# ============================================================================
# Reference
# ============================================================================

# The reference is the RTL as read, flat, with the scan outputs left out.
EQUIV_REF_RUN   = gatesyn ref --top $(DESIGN) --threads $(THREADS) \
                  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
                  $(addprefix --remove-port ,$(SCAN_OUTPUTS))

# ============================================================================
# Job
# ============================================================================

EQUIV_JOB      := tools/eqcheck/job.yaml.in
EQUIV_STAGES   ?= $(BUILD)/synth_stages
EQUIV_BUDGET_S ?= 1800
EQUIV_STOP_S   ?= 2100

equiv_empty    :=
equiv_space    := $(equiv_empty) $(equiv_empty)
equiv_comma    := ,
equiv_list      = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))
equiv_quoted    = $(call equiv_list,$(patsubst %,'%',$(1)))

EQUIV_FILL      = sed -e "s|@TOP@|$(DESIGN)|g" \
                      -e "s|@LIBERTY@|$(call equiv_quoted,$(SLOW_LIBS) $(REPAIR_LIBS) $(EXTRA_SLOW_LIBS) $(MACRO_LIBS))|" \
                      -e "s|@CLOCKS@|$(call equiv_quoted,$(CLOCK_PORTS))|" \
                      -e "s|@CONSTANTS@|$(subst =,: ,$(call equiv_list,$(SCAN_HOLD)))|" \
                      -e "s|@THREADS@|$(THREADS)|" \
                      -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
                      $(EQUIV_JOB)

# The checker exits with 0 on a proof and 1 on a difference. Any other code,
# such as 2 for no answer or a time-out, fails both targets.
EQUIV_PASS     := 0
EQUIV_DIFFER   := 1

# ============================================================================
# Proof
# ============================================================================

# Arguments: run folder, netlist, exit code that passes.
# The checker refuses inputs in its own folder and paths through a link, so
# it runs in the real folder with its inputs one level below.
define equiv_prove
rm -rf $(1) && mkdir -p $(1)/in
$(EQUIV_REF_RUN) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
tclsh scripts/netlist_drop_ports.tcl $(2) $(1)/in/net.v $(SCAN_OUTPUTS)
cp -r $(EQUIV_STAGES) $(1)/in/stages
$(EQUIV_FILL) > $(1)/job.yaml
cd "$$(realpath $(1))" && { timeout $(EQUIV_STOP_S) eqcheck --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
@grep -h 'Verdict' $(1)/run.log || tail -5 $(1)/run.log
@echo "exit code $$(cat $(1)/exit_code), $(3) expected"
@test "$$(cat $(1)/exit_code)" = "$(3)"
endef

# Short name of the equivalence target. It must not become the default goal,
# since this file is read before the Makefile's own targets.
.PHONY: eqcheck eqcheck-bad
eqcheck: equivalence
eqcheck-bad: equivalence-bad
.DEFAULT_GOAL :=
