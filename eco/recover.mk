# ----------------------------------------------------------------------------
# recover.mk
# Threshold and hold cell recovery on the flow's final database
# ----------------------------------------------------------------------------

REC_BUILD       := build/rec
REC_BASE_BUILD  ?= build/$(DESIGN)
REC_BASE        := $(REC_BASE_BUILD)/final/$(DESIGN)
REC_REPORTS     := $(REC_BUILD)/reports
REC_FINAL       := $(REC_BUILD)/final/$(DESIGN)
REC_CONFIG      := signoff/$(DESIGN).toml

.PHONY: rec rec-swap rec-hold rec-clock rec-clock-check-before rec-netlist rec-gds rec-timing rec-gate rec-layout-checks rec-checks rec-signoff rec-correlation rec-picture rec-handoff rec-port-slack

# ============================================================================
# Views and margins
# ============================================================================

# RVT comes in through these lists only, after the flow's repairs, which
# pick LVT and SLVT cells.
REC_CELL_LEFS   := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
REC_SLOW_LIBS   := $(call vt_libs,RVT)
REC_FAST_LIBS   := $(subst _SS_,_FF_,$(REC_SLOW_LIBS))
REC_CELL_GDS    := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The correlation bar allows 3 ps between the ECO's timing and sign-off's,
# and a block timed flat in the core reads hold up to 6 ps worse. Both
# margins are their sum (specification, margins).
REC_HOLD_MARGIN  := 9
REC_SETUP_MARGIN := 9

# The first round removes hold cells, and the second only puts back those
# that the timing of the first found under the margin. A second removing
# round took 672 more cells and 4.5 minutes (runs/recovery.rst). A round
# that changes nothing keeps the extraction of the round before.
REC_ROUNDS      := 1 2
REC_REMOVE      := 1 0
REC_LAST        := $(lastword $(REC_ROUNDS))

export REC_CELL_LEFS REC_SLOW_LIBS REC_FAST_LIBS REC_HOLD_MARGIN REC_SETUP_MARGIN

REC_ENV := REC_BUILD=$(REC_BUILD) BUILD=$(REC_BUILD) REPORTS=$(REC_REPORTS)

KEY_REC_START := $(call stage_key,rec_start,$(KEY_FINAL) eco/rcx.tcl,$(REC_CELL_LEFS))
KEY_REC_SWAP  := $(call stage_key,rec_swap,$(KEY_REC_START) $(FLOW_CORNERS) eco/recover_common.tcl eco/recover_swap.tcl \
                 $(PNR_HOOKS)/rec_timing.tcl,$(REC_SLOW_LIBS) $(REC_FAST_LIBS) $(REC_SETUP_MARGIN))
KEY_REC_HOLD  := $(call stage_key,rec_hold,$(KEY_REC_SWAP) eco/recover_dump.tcl eco/recover_hold.tcl eco/recover_check.tcl \
                 $(wildcard $(PNR_HOOKS)/eco_trunk.tcl $(PNR_HOOKS)/route_detail_options.tcl),$(REC_HOLD_MARGIN) $(REC_ROUNDS) $(REC_REMOVE))

# ============================================================================
# Start and threshold swaps
# ============================================================================

# OpenROAD's extraction, as sign-off's, stands in for the router's, which
# read hold up to 11.7 ps apart from sign-off (runs/correlation.rst).
$(REC_BUILD)/13_start.spef: $(KEY_REC_START) $(REC_BASE).def
	@mkdir -p $(REC_REPORTS)
	RCX_DEF=$(REC_BASE).def RCX_SPEF=$@ CELL_LEFS="$(CELL_LEFS) $(REC_CELL_LEFS)" \
	$(VIEW_RUN) $(VIEW_LOG) $(REC_BUILD)/13_start_rcx.log eco/rcx.tcl > /dev/null

$(REC_BUILD)/13_swap.odb: $(KEY_REC_SWAP) $(REC_BUILD)/13_start.spef $(REC_BASE).odb
	$(REC_ENV) REC_START_ODB=$(REC_BASE).odb REC_START_SPEF=$(REC_BUILD)/13_start.spef \
	$(PNR_RUN) $(PNR_LOG) $(REC_BUILD)/13_swap.log eco/recover_swap.tcl > /dev/null

rec-swap: $(REC_BUILD)/13_swap.odb

# ============================================================================
# Hold cell rounds
# ============================================================================

# A round: shift mode's hold slack through the hold cells, the removals
# and rerouting, extraction, and each mode's misses of the hold margin.
define rec_round
$(REC_BUILD)/13_hold_$(1).odb: $(KEY_REC_HOLD) $(2)
	rm -f $(REC_REPORTS)/13_hold_$(1)_records.txt $(REC_BUILD)/13_hold_$(1).spef
	if [ $(4) = 1 ]; then \
	    $(REC_ENV) REC_IN_ODB=$(2) REC_IN_SPEF=$(3) REC_MODE=shift REC_DUMP=$(REC_BUILD)/13_hold_$(1)_dump.txt \
	    $(PNR_RUN) $(PNR_LOG) $(REC_BUILD)/13_hold_$(1)_dump.log eco/recover_dump.tcl > /dev/null; \
	else \
	    : > $(REC_BUILD)/13_hold_$(1)_dump.txt; \
	fi
	$(REC_ENV) REC_IN_ODB=$(2) REC_IN_SPEF=$(3) REC_SHIFT_DUMP=$(REC_BUILD)/13_hold_$(1)_dump.txt \
	REC_ROUND=$(1) REC_REMOVE=$(4) REC_MISSES="$(5)" REC_OUT_ODB=$$@ \
	$(PNR_RUN) $(PNR_LOG) $(REC_BUILD)/13_hold_$(1).log eco/recover_hold.tcl > /dev/null
	if [ "$$$$(awk '/^cells_(removed|put_back) / {n += $$$$2} END {print n + 0}' $(REC_REPORTS)/13_hold_$(1).txt)" = 0 ]; then \
	    cp $(3) $(REC_BUILD)/13_hold_$(1).spef; \
	else \
	    RCX_DEF=$(REC_BUILD)/13_hold_$(1).def RCX_SPEF=$(REC_BUILD)/13_hold_$(1).spef \
	    CELL_LEFS="$(CELL_LEFS) $(REC_CELL_LEFS)" \
	    $(VIEW_RUN) $(VIEW_LOG) $(REC_BUILD)/13_hold_$(1)_rcx.log eco/rcx.tcl > /dev/null || exit 1; \
	fi
	for mode in func shift; do \
	    $(REC_ENV) REC_IN_ODB=$$@ REC_IN_SPEF=$(REC_BUILD)/13_hold_$(1).spef REC_MODE=$$$$mode \
	    REC_CHECK=$(REC_BUILD)/13_hold_$(1)_$$$$mode.txt \
	    $(PNR_RUN) $(PNR_LOG) $(REC_BUILD)/13_hold_$(1)_$$$$mode.log eco/recover_check.tcl > /dev/null || exit 1; \
	done
endef

rec_previous = $(if $(filter 1,$(1)),$(REC_BUILD)/13_swap.odb,$(REC_BUILD)/13_hold_$(shell echo $$(($(1) - 1))).odb)
rec_spef     = $(if $(filter 1,$(1)),$(REC_BUILD)/13_start.spef,$(REC_BUILD)/13_hold_$(shell echo $$(($(1) - 1))).spef)
rec_misses   = $(if $(filter 1,$(1)),,$(foreach mode,func shift,$(REC_BUILD)/13_hold_$(shell echo $$(($(1) - 1)))_$(mode).txt))
rec_remove   = $(word $(1),$(REC_REMOVE))

$(foreach round,$(REC_ROUNDS),$(eval $(call rec_round,$(round),$(call rec_previous,$(round)),$(call rec_spef,$(round)),$(call rec_remove,$(round)),$(call rec_misses,$(round)))))

rec-hold: $(REC_BUILD)/13_hold_$(REC_LAST).odb

# ============================================================================
# Register clock pin slew
# ============================================================================

# Registers whose clock pin slew at SS is over the bar move beside their
# leaf buffers, within a reach in um, trying the nearest free places in
# turn (recover_clock.tcl gives the reason). Sign-off's bar is 60 ps at TT.
# OpenROAD's timer read run r17's one miss at 97.8 ps at SS where sign-off
# read 92.4 ps at TT, so the SS bar of 50 ps keeps 10 ps under sign-off's.
# The layout is then extracted again, and the stage fails, leaving no
# database, if any register clock pin is still over the bar.
REC_CLOCK_SLEW  := 50
REC_CLOCK_REACH := 80
REC_CLOCK_TRIES := 20
REC_CLOCK       := $(REC_BUILD)/13_clock
REC_HOLD_LAST   := $(REC_BUILD)/13_hold_$(REC_LAST)

export REC_CLOCK_SLEW REC_CLOCK_REACH REC_CLOCK_TRIES

KEY_REC_CLOCK := $(call stage_key,rec_clock,$(KEY_REC_HOLD) eco/clock_pins.tcl eco/recover_clock.tcl \
                 eco/recover_clock_check.tcl,$(REC_CLOCK_SLEW) $(REC_CLOCK_REACH) $(REC_CLOCK_TRIES))

$(REC_CLOCK).odb: $(KEY_REC_CLOCK) $(REC_HOLD_LAST).odb
	rm -f $(REC_CLOCK).spef
	$(REC_ENV) REC_IN_ODB=$(REC_HOLD_LAST).odb REC_IN_SPEF=$(REC_HOLD_LAST).spef REC_OUT_ODB=$@ \
	$(PNR_RUN) $(PNR_LOG) $(REC_CLOCK).log eco/recover_clock.tcl > /dev/null
	if [ "$$(awk '/^registers_moved / {print $$2}' $(REC_REPORTS)/13_clock.txt)" = 0 ]; then \
	    cp $(REC_HOLD_LAST).spef $(REC_CLOCK).spef; \
	else \
	    RCX_DEF=$(REC_CLOCK).def RCX_SPEF=$(REC_CLOCK).spef CELL_LEFS="$(CELL_LEFS) $(REC_CELL_LEFS)" \
	    $(VIEW_RUN) $(VIEW_LOG) $(REC_CLOCK)_rcx.log eco/rcx.tcl > /dev/null || { rm -f $@; exit 1; }; \
	fi
	$(REC_ENV) REC_IN_ODB=$@ REC_IN_SPEF=$(REC_CLOCK).spef REC_CLOCK_CHECK=$(REC_REPORTS)/13_clock_check.txt \
	$(PNR_RUN) $(PNR_LOG) $(REC_CLOCK)_check.log eco/recover_clock_check.tcl > /dev/null \
	    || { cat $(REC_REPORTS)/13_clock_check.txt; rm -f $@; exit 1; }
	cat $(REC_REPORTS)/13_clock.txt $(REC_REPORTS)/13_clock_check.txt

rec-clock: $(REC_CLOCK).odb

# The same check on the last hold round, before any move, to see it fail
# on a layout with a slow register clock pin. It exits 1 there when the
# stage moved a register.
rec-clock-check-before: $(REC_HOLD_LAST).odb
	$(REC_ENV) REC_IN_ODB=$(REC_HOLD_LAST).odb REC_IN_SPEF=$(REC_HOLD_LAST).spef \
	REC_CLOCK_CHECK=$(REC_REPORTS)/13_clock_check_before.txt \
	$(PNR_RUN) $(PNR_LOG) $(REC_BUILD)/13_clock_check_before.log eco/recover_clock_check.tcl > /dev/null; \
	status=$$?; cat $(REC_REPORTS)/13_clock_check_before.txt; exit $$status

# ============================================================================
# Final views
# ============================================================================

# The clock pin stage's layout is the final database. Its extraction is
# the final one.
ifneq ($(BUILD),$(REC_BUILD))
$(REC_FINAL).odb $(REC_FINAL).def $(REC_FINAL).spef &: $(REC_CLOCK).odb
	@mkdir -p $(REC_BUILD)/final
	cp $(REC_CLOCK).odb $(REC_FINAL).odb
	cp $(REC_CLOCK).def $(REC_FINAL).def
	cp $(REC_CLOCK).spef $(REC_FINAL).spef
	python3 eco/rec_figures.py $(REC_BASE).def $(REC_FINAL).def $(REC_REPORTS)/13_hold_*_nets.txt \
	    $(REC_REPORTS)/13_clock_nets.txt > $(REC_REPORTS)/13_rec_edits.txt

$(REC_FINAL).gds: $(REC_FINAL).def flow/gds.py
	GDS_DEF=$(REC_FINAL).def GDS_OUT=$@ LAYOUT_TECH=$(LAYOUT_TECH) CELL_GDS="$(CELL_GDS) $(REC_CELL_GDS)" \
	CELL_LEFS="$(CELL_LEFS) $(REC_CELL_LEFS)" MACRO_GDS="$(MACRO_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(GDS_RUN) flow/gds.py > $(REC_BUILD)/14_gds.log 2>&1 || { tail -5 $(REC_BUILD)/14_gds.log; exit 1; }

$(REC_FINAL).v: $(REC_FINAL).odb flow/write_netlist.tcl
	BUILD=$(REC_BUILD) NETLIST_STAGE=final/$(DESIGN) REPORTS=$(REC_REPORTS) \
	$(PNR_RUN) $(PNR_LOG) $(REC_FINAL)_netlist.log flow/write_netlist.tcl > /dev/null
endif

rec-netlist: $(REC_FINAL).v
rec-gds: $(REC_FINAL).gds
rec: $(REC_FINAL).odb $(REC_FINAL).v

# ============================================================================
# Timing as sign-off times it
# ============================================================================

# The clock gates' combinational arcs lose their enable condition, as in
# sign-off's views (recover_time.tcl gives the reason).
REC_SEQ_DIR := $(REC_BUILD)/liberty
REC_SEQ_LIBS := $(foreach vt,LVT SLVT RVT,$(foreach corner,SS FF,$(REC_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(REC_SEQ_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(REC_SEQ_DIR)
	awk '/^ *(timing|internal_power) \(\) \{/ {arc = 0} /^ *timing_type : combinational/ {arc = 1} \
	     arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {print "        "; next} {print}' $< > $@

REC_TIMING := $(REC_BUILD)/timing
REC_ENDPOINTS := $(REC_TIMING)/endpoints.tsv
REC_START_ENDPOINTS := $(REC_TIMING)/start.tsv

# One session for each mode and corner, side by side: DEF, SPEF, changed
# cells, table
define rec_time
	@mkdir -p $(REC_TIMING)
	pids=; for mode in func shift; do for corner in SS FF; do \
	    REC_MODE=$$mode REC_CORNER=$$corner REC_TIME_DEF=$(1) REC_TIME_SPEF=$(2) \
	    REC_SEQ_DIR=$(REC_SEQ_DIR) REC_CHANGED=$(3) REC_ENDPOINTS=$(4).$${mode}_$${corner} \
	    openroad -exit -no_splash -threads 1 -log $(4).$${mode}_$${corner}.log eco/recover_time.tcl > /dev/null & \
	    pids="$$pids $$!"; \
	done; done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	{ head -1 $(4).func_SS; for part in func_SS func_FF shift_SS shift_FF; do tail -n +2 $(4).$$part; done; } > $(4)
endef

# The flow's final layout on the same extraction, the before figure
$(REC_START_ENDPOINTS): $(REC_BUILD)/13_start.spef $(REC_SEQ_LIBS) eco/recover_time.tcl eco/endpoints.tcl
	$(call rec_time,$(REC_BASE).def,$(REC_BUILD)/13_start.spef,,$@)

$(REC_ENDPOINTS): $(REC_FINAL).def $(REC_FINAL).spef $(REC_SEQ_LIBS) eco/recover_time.tcl eco/endpoints.tcl
	$(call rec_time,$(REC_FINAL).def,$(REC_FINAL).spef,all,$@)

rec-timing: $(REC_START_ENDPOINTS) $(REC_ENDPOINTS)

# Worst setup slack of each port group, for the specification's budget table
rec-port-slack: $(REC_FINAL).def $(REC_FINAL).spef $(REC_SEQ_LIBS) eco/port_slack.tcl
	@mkdir -p $(REC_TIMING)
	REC_SEQ_DIR=$(REC_SEQ_DIR) REC_TIME_DEF=$(REC_FINAL).def REC_TIME_SPEF=$(REC_FINAL).spef \
	REC_PORT_SLACK=$(REC_TIMING)/port_slack.txt \
	openroad -exit -no_splash -threads 1 -log $(REC_TIMING)/port_slack.log eco/port_slack.tcl > /dev/null
	cat $(REC_TIMING)/port_slack.txt

# Margins and near-critical count of the final layout against the flow's. The
# two tables are timed side by side, eight sessions of one thread.
# The database is built first, so that the parallel sub-make finds it up
# to date and never reaches the ECO's rules twice at once.
rec-gate: rec eco/rec_gate.py
	$(MAKE) --no-print-directory -j2 -o $(REC_FINAL).def -o $(REC_FINAL).spef -o $(REC_BUILD)/13_start.spef \
	    $(REC_START_ENDPOINTS) $(REC_ENDPOINTS)
	python3 eco/rec_gate.py $(REC_START_ENDPOINTS) $(REC_ENDPOINTS) \
	    --hold-margin $(REC_HOLD_MARGIN) --setup-margin $(REC_SETUP_MARGIN) > $(REC_TIMING)/gate.txt; \
	status=$$?; cat $(REC_TIMING)/gate.txt; exit $$status

# The ECO's final timing against a sign-off folder of the same layout
# (REC_SIGNOFF_OUT, from signoff run --only slack)
REC_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_rec
rec-correlation: $(REC_ENDPOINTS)
	python3 eco/compare.py $(REC_ENDPOINTS) $(REC_SIGNOFF_OUT) \
	    --hold-margin $(REC_HOLD_MARGIN) --setup-margin $(REC_SETUP_MARGIN) > $(REC_TIMING)/correlation.txt; \
	status=$$?; cat $(REC_TIMING)/correlation.txt; exit $$status

# ============================================================================
# Checks, hand-off and sign-off
# ============================================================================

# The project's checks of the final layout on the recovery's folder, with
# the RVT views added. The flow's synthesis stages serve the equivalence
# proof.
REC_MAKE := $(MAKE) --no-print-directory BUILD=$(REC_BUILD) \
            SCAN_ORDER=$(REPORTS)/scan_order.txt SCAN_CHAINS=$(REPORTS)/scan_chains.txt \
            EQUIV_STAGES=$(REC_BASE_BUILD)/synth_stages \
            EXTRA_CELL_LEFS="$(REC_CELL_LEFS)" EXTRA_SLOW_LIBS="$(REC_SLOW_LIBS)" \
            EXTRA_FAST_LIBS="$(REC_FAST_LIBS)" EXTRA_CELL_GDS="$(REC_CELL_GDS)" \
            -o $(REC_FINAL).odb -o $(REC_FINAL).def -o $(REC_FINAL).v -o $(REC_BUILD)/1_synth.v \
            -o $(REC_FINAL).gds -o $(REC_FINAL).spef
REC_CHECKS := check-views check-views-bad check-clock check-rules scan-shift x-check x-check-netlist equivalence

# The flow's synthesis netlist is the recovery's too
$(REC_BUILD)/1_synth.v: $(REC_BASE_BUILD)/1_synth.v
	@mkdir -p $(REC_BUILD)
	cp $< $@

rec-layout-checks: rec $(REC_BUILD)/1_synth.v
	@failed=0; \
	for check in $(REC_CHECKS); do \
	    $(REC_MAKE) $$check || failed=1; \
	done; \
	test $$failed -eq 0

rec-checks: rec $(REC_BUILD)/1_synth.v
	@failed=0; \
	$(MAKE) --no-print-directory rec-gate || failed=1; \
	$(MAKE) --no-print-directory rec-layout-checks || failed=1; \
	test $$failed -eq 0

# The sub-make takes the final database as old, so the views are built anew
rec-handoff: rec $(REC_FINAL).gds
	rm -rf $(REC_BUILD)/handoff
	$(REC_MAKE) handoff

# The flow's placement and routing checks read its own reports.
rec-signoff: rec $(REC_FINAL).gds $(REC_BUILD)/1_synth.v
	@failed=0; \
	signoff run $(REC_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory check-route || failed=1; \
	$(MAKE) --no-print-directory rec-checks || failed=1; \
	$(MAKE) --no-print-directory collision || failed=1; \
	test $$failed -eq 0

# ============================================================================
# Picture
# ============================================================================

# Cells of the flow's final DEF that the recovered DEF lacks, fill left out, at their
# places in um
rec-picture: $(REC_FINAL).def
	python3 -c 'import re, sys; \
	cells = lambda text: {name: (master, x, y) for name, master, x, y in re.findall(r"^\s*- (\S+) ([A-Za-z]\S*) [^;\n]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}; \
	start = open(sys.argv[1]).read(); unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", start).group(1)); \
	old = cells(start); new = cells(open(sys.argv[2]).read()); \
	print("\n".join(f"{name} {int(x) / unit:.3f} {int(y) / unit:.3f}" for name, (master, x, y) in sorted(old.items()) \
	    if name not in new and not master.startswith("FILLER")))' \
	    $(REC_BASE).def $(REC_FINAL).def > $(REC_REPORTS)/13_removed_places.txt
	REC_DEF=$(REC_FINAL).def REC_REMOVED=$(REC_REPORTS)/13_removed_places.txt \
	REC_SWAPPED=$(REC_REPORTS)/13_swap_cells.txt REC_IMAGE=$(REC_REPORTS)/layout.png \
	CELL_LEFS="$(CELL_LEFS) $(REC_CELL_LEFS)" BUILD=$(REC_BUILD) REPORTS=$(REC_REPORTS) \
	$(VIEW_RUN) -gui $(VIEW_LOG) $(REC_REPORTS)/picture.log eco/rec_picture.tcl > /dev/null
