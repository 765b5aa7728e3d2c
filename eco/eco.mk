# ----------------------------------------------------------------------------
# eco.mk
# Set hash ECO of release 1.2 on the routed database of 1.1
# ----------------------------------------------------------------------------

ECO_BUILD       := build/eco
ECO_SRC         := $(ECO_BUILD)/src
ECO_PATCH       := eco/hash.patch
ECO_DESIGN_JSON := eco/design.json
ECO_REPORTS     := $(ECO_BUILD)/reports
ECO_FINAL       := $(ECO_BUILD)/final/$(DESIGN)
ECO_CONFIG      := signoff/$(DESIGN)_eco.toml
ECO_PREFIX      := eco12_

.PHONY: eco-src eco-synth eco-cones eco-layout eco-netlist eco eco-signoff eco-checks collision collision-bad eco-picture eco-handoff

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

# The copy is made again whenever the patch or a frozen source changes.
ECO_SOURCES  := $(RTL_FILES) $(sort $(wildcard model/*.sv tb/*.sv tb/*.svh))
KEY_ECO_SRC  := $(call stage_key,eco_src,$(ECO_PATCH) $(ECO_SOURCES))

$(ECO_SRC)/patched: $(KEY_ECO_SRC)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/patched

# The flow's own synthesis rule and script, on the patched design list
eco-synth: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON)

# ============================================================================
# Changed cones and the layout stage
# ============================================================================

$(ECO_BUILD)/edits.txt: eco-synth $(FINAL).v eco/cones.py
	@mkdir -p $(ECO_REPORTS)
	python3 eco/cones.py --routed $(FINAL).v --new $(ECO_BUILD)/1_synth.v \
	    --liberty $(SLOW_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS) --hold $(SCAN_HOLD) \
	    --prefix $(ECO_PREFIX) --edits $@.new --report $(ECO_REPORTS)/12_cones.txt
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-cones: $(ECO_BUILD)/edits.txt

KEY_ECO_LAYOUT := $(call stage_key,eco_layout,$(KEY_FINAL) $(FLOW_CORNERS) eco/hash_eco.tcl \
                  $(wildcard $(PNR_HOOKS)/hash_repair*.tcl $(PNR_HOOKS)/eco_trunk.tcl $(PNR_HOOKS)/route_detail_options.tcl))

# A make call on the ECO's build folder (the checks below) reads these
# files as built and keeps the flow's own rules.
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_FINAL).odb $(ECO_FINAL).def &: $(KEY_ECO_LAYOUT) $(ECO_BUILD)/edits.txt $(FINAL).odb
	@mkdir -p $(ECO_REPORTS)
	ECO_BUILD=$(ECO_BUILD) ECO_EDITS=$(ECO_BUILD)/edits.txt REPORTS=$(ECO_REPORTS) \
	$(PNR_RUN) $(PNR_LOG) $(ECO_BUILD)/12_hash.log eco/hash_eco.tcl > /dev/null

$(ECO_FINAL).gds: $(ECO_FINAL).def flow/gds.py
	GDS_DEF=$(ECO_FINAL).def GDS_OUT=$@ LAYOUT_TECH=$(LAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	MACRO_GDS="$(MACRO_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(GDS_RUN) flow/gds.py > $(ECO_BUILD)/13_gds.log 2>&1 || { tail -5 $(ECO_BUILD)/13_gds.log; exit 1; }

$(ECO_FINAL).v: $(ECO_FINAL).odb flow/write_netlist.tcl
	BUILD=$(ECO_BUILD) NETLIST_STAGE=final/$(DESIGN) REPORTS=$(ECO_REPORTS) \
	$(PNR_RUN) $(PNR_LOG) $(ECO_FINAL)_netlist.log flow/write_netlist.tcl > /dev/null
endif

eco-layout: $(ECO_FINAL).odb $(ECO_FINAL).gds
eco-netlist: $(ECO_FINAL).v
eco: eco-layout eco-netlist

# ============================================================================
# Checks of the ECO
# ============================================================================

# The project's checks of the final layout, run on the ECO's build folder.
# The stage files there are taken as built, so that no flow stage runs
# again under that folder.
ECO_MAKE := $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN_JSON) \
            SCAN_ORDER=$(REPORTS)/scan_order.txt SCAN_CHAINS=$(REPORTS)/scan_chains.txt \
            -o $(ECO_FINAL).odb -o $(ECO_FINAL).def -o $(ECO_FINAL).v -o $(ECO_BUILD)/1_synth.v
ECO_CHECKS := check-clock check-rules scan-shift x-check x-check-netlist equivalence

eco-checks: eco
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	    $(ECO_MAKE) $$check || failed=1; \
	done; \
	test $$failed -eq 0

# Hand-off views of 1.2, by the flow's own rules on the ECO's folder
eco-handoff: eco
	$(ECO_MAKE) -o $(ECO_FINAL).gds -o $(ECO_FINAL).spef handoff

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a release run.
SIGNOFF_ARGS ?=

eco-signoff: eco
	@failed=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory eco-checks || failed=1; \
	$(MAKE) --no-print-directory collision || failed=1; \
	test $$failed -eq 0

# ============================================================================
# Collision figures
# ============================================================================

# The 1.2 hash must meet the figures, and the frozen 1.1 hash must fail them.
COLLISION_BUILD := verilator --binary -j 2 -O2 --quiet -Wno-fatal --Mdir . -o collision_figures \
                   --top-module collision_figures
export COLLISION_BUILD

collision: $(ECO_SRC)/patched
	scripts/collision.sh $(ECO_SRC)/model/l2tlb_model.sv $(ECO_BUILD)/collision

collision-bad:
	! scripts/collision.sh model/l2tlb_model.sv $(ECO_BUILD)/collision_bad

# ============================================================================
# Picture
# ============================================================================

# Cells of the ECO's DEF that the start DEF lacks, fill left out
eco-picture: $(ECO_FINAL).def
	python3 -c 'import re, sys; names = lambda path: set(re.findall(r"^\s*- (\S+) ([A-Za-z]\S*) \+", open(path).read(), re.M)); \
	old = {name for name, _ in names(sys.argv[1])}; \
	print("\n".join(sorted(name for name, master in names(sys.argv[2]) if name not in old and not master.startswith("FILLER"))))' \
	    $(FINAL).def $(ECO_FINAL).def > $(ECO_REPORTS)/added_cells.txt
	ECO_DEF=$(ECO_FINAL).def ECO_ADDED=$(ECO_REPORTS)/added_cells.txt ECO_PREFIX=$(ECO_PREFIX) \
	ECO_IMAGE=$(ECO_REPORTS)/layout.png REPORTS=$(ECO_REPORTS) \
	$(VIEW_RUN) -gui $(VIEW_LOG) $(ECO_REPORTS)/picture.log eco/picture.tcl > /dev/null
