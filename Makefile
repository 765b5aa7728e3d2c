# ----------------------------------------------------------------------------
# Makefile
# Build targets of the L2 TLB block
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN       := l2tlb
DESIGN_JSON  ?= design.json
BUILD        ?= build/$(DESIGN)
REPORTS      := $(BUILD)/reports
KEYS         := $(BUILD)/keys

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
CLOCK_PORTS  := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("$(DESIGN_JSON)"))["clocks"]))' 2>/dev/null)

FUNC_SDC     := constraints/l2tlb_func.sdc
SHIFT_SDC    := constraints/l2tlb_shift.sdc

export PLATFORM_DIR THREADS DESIGN BUILD REPORTS FUNC_SDC SHIFT_SDC

# ============================================================================
# Kit views
# ============================================================================

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz

SLOW_LIBS    := $(call vt_libs,LVT)
REPAIR_LIBS  := $(call vt_libs,SLVT)
MACRO_LIBS   := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS   := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef

export SLOW_LIBS REPAIR_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# Hold views for the stages from the clock tree on
FAST_LIBS        := $(subst _SS_,_FF_,$(SLOW_LIBS))
FAST_REPAIR_LIBS := $(subst _SS_,_FF_,$(REPAIR_LIBS))

export FAST_LIBS FAST_REPAIR_LIBS

# Layouts for the GDS. The kit draws no layout for its fakeram macros, so
# they stream as empty cells that sign-off reads as black boxes.
LAYOUT_TECH      := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS         := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
MACRO_GDS        :=
GDS_ALLOW_EMPTY  := fakeram_.*

# Views that a later release adds for the checks and the hand-off alone. No
# stage of the flow or stage key reads them, so 1.1 and 1.2 build as before.
EXTRA_CELL_LEFS  ?=
EXTRA_SLOW_LIBS  ?=
EXTRA_FAST_LIBS  ?=
EXTRA_CELL_GDS   ?=

# Environment of a check or hand-off session with those views added
CHECK_VIEWS       = CELL_LEFS="$(strip $(CELL_LEFS) $(EXTRA_CELL_LEFS))" \
                    SLOW_LIBS="$(strip $(SLOW_LIBS) $(EXTRA_SLOW_LIBS))" \
                    FAST_LIBS="$(strip $(FAST_LIBS) $(EXTRA_FAST_LIBS))"

# ============================================================================
# Synthesis settings
# ============================================================================

# Flops without a scan twin, falling-edge and asynchronous flops, latches and
# clock gates are barred. Scan flops come in after the floorplan.
SYNTH_DONT_USE := DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* SDF* DHL* DLL* ICG*
SYNTH_EFFORT   ?= medium

export SYNTH_DONT_USE SYNTH_EFFORT

# ============================================================================
# Stage keys
# ============================================================================

# A key file is rewritten only when the content of its stage's inputs
# changes, so a stage reruns on new content and never on a new date alone.
define stage_key
$(shell mkdir -p $(KEYS) && new=$$( { cat $(2) 2>/dev/null; echo '$(3)'; } | sha256sum | cut -c1-64) && \
  { [ "$$(cat $(KEYS)/$(1) 2>/dev/null)" = "$$new" ] || echo $$new > $(KEYS)/$(1); } && echo $(KEYS)/$(1))
endef

FLOW_COMMON   := flow/settings.tcl flow/common.tcl $(wildcard $(PNR_HOOKS)/session.tcl)
KEY_SYNTH     := $(call stage_key,synth,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS) $(TOOL_VERSIONS))
KEY_FLOORPLAN := $(call stage_key,floorplan,$(KEY_SYNTH) $(FLOW_COMMON) flow/floorplan.tcl flow/power_grid.tcl $(FUNC_SDC) $(wildcard $(PNR_HOOKS)/floorplan.tcl))
KEY_SCAN      := $(call stage_key,scan,$(KEY_FLOORPLAN) $(FLOW_COMMON) flow/scan_swap.tcl)
KEY_GPLACE    := $(call stage_key,gplace,$(KEY_SCAN) $(FLOW_COMMON) flow/place_global.tcl $(wildcard $(PNR_HOOKS)/place_global.tcl))
KEY_CHAINS    := $(call stage_key,chains,$(KEY_GPLACE) $(FLOW_COMMON) flow/scan_stitch.tcl)
KEY_DPLACE    := $(call stage_key,dplace,$(KEY_CHAINS) $(FLOW_COMMON) flow/place_detail.tcl $(wildcard $(PNR_HOOKS)/place_detail.tcl))

FLOW_CORNERS  := $(FLOW_COMMON) flow/corners.tcl
KEY_CTS       := $(call stage_key,cts,$(KEY_DPLACE) $(FLOW_CORNERS) flow/cts.tcl $(wildcard $(PNR_HOOKS)/cts*.tcl),$(FAST_LIBS) $(FAST_REPAIR_LIBS))
KEY_GROUTE    := $(call stage_key,groute,$(KEY_CTS) $(FLOW_CORNERS) flow/route_global.tcl $(wildcard $(PNR_HOOKS)/route_global.tcl))
KEY_DROUTE    := $(call stage_key,droute,$(KEY_GROUTE) $(FLOW_CORNERS) flow/route_detail.tcl $(wildcard $(PNR_HOOKS)/route_detail*.tcl))
KEY_ECO       := $(call stage_key,eco,$(KEY_DROUTE) $(FLOW_CORNERS) flow/eco.tcl $(wildcard $(PNR_HOOKS)/eco*.tcl))
KEY_FINAL     := $(call stage_key,final,$(KEY_ECO) $(FLOW_CORNERS) flow/finish.tcl)

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: report-place synth floorplan scan place chains dplace flow netlist check-floorplan check-floorplan-bad picture drop-map trunk-steps hold-endpoints clean-flow

synth:      $(BUILD)/1_synth.v
floorplan:  $(BUILD)/2_floorplan.odb
scan:       $(BUILD)/3_scan.odb
place:      $(BUILD)/4_gplace.odb
chains:     $(BUILD)/5_chains.odb
dplace:     $(BUILD)/6_dplace.odb

# Last stage of the flow, whose netlist the equivalence proof takes
FINAL_STAGE := final/$(DESIGN)

flow:       $(BUILD)/$(FINAL_STAGE).odb $(BUILD)/final/$(DESIGN).gds
netlist:    $(BUILD)/$(FINAL_STAGE).v

$(BUILD)/1_synth.v: $(KEY_SYNTH)
	@mkdir -p $(BUILD) $(REPORTS)
	TOP=$(DESIGN) SYNTH_OUT=$(BUILD) SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=$(FUNC_SDC) SIGNOFF_SDC_DIR=/opt/signoff \
	$(SYNTH_RUN) > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	mv $(BUILD)/synth.v $@
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/1_units.log flow/report_units.tcl > /dev/null

$(BUILD)/2_floorplan.odb: $(KEY_FLOORPLAN) $(BUILD)/1_synth.v
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/2_floorplan.log flow/floorplan.tcl > /dev/null

$(BUILD)/3_scan.odb: $(KEY_SCAN) $(BUILD)/2_floorplan.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/3_scan.log flow/scan_swap.tcl > /dev/null

$(BUILD)/4_gplace.odb: $(KEY_GPLACE) $(BUILD)/3_scan.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/4_gplace.log flow/place_global.tcl > /dev/null

$(BUILD)/5_chains.odb: $(KEY_CHAINS) $(BUILD)/4_gplace.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/5_chains.log flow/scan_stitch.tcl > /dev/null

$(BUILD)/6_dplace.odb: $(KEY_DPLACE) $(BUILD)/5_chains.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/6_dplace.log flow/place_detail.tcl > /dev/null

$(BUILD)/$(FINAL_STAGE).v: $(BUILD)/$(FINAL_STAGE).odb flow/write_netlist.tcl
	NETLIST_STAGE=$(FINAL_STAGE) $(PNR_RUN) $(PNR_LOG) $(BUILD)/$(FINAL_STAGE)_netlist.log flow/write_netlist.tcl > /dev/null

# ============================================================================
# Clock tree, routing and final views
# ============================================================================

.PHONY: cts groute droute eco final gds

FINAL        := $(BUILD)/final/$(DESIGN)

cts:        $(BUILD)/7_cts.odb
groute:     $(BUILD)/8_groute.odb
droute:     $(BUILD)/9_droute.odb
eco:        $(BUILD)/10_eco.odb
final:      $(FINAL).odb
gds:        $(FINAL).gds

$(BUILD)/7_cts.odb: $(KEY_CTS) $(BUILD)/6_dplace.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/7_cts.log flow/cts.tcl > /dev/null

$(BUILD)/8_groute.odb: $(KEY_GROUTE) $(BUILD)/7_cts.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/8_groute.log flow/route_global.tcl > /dev/null

$(BUILD)/9_droute.odb: $(KEY_DROUTE) $(BUILD)/8_groute.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/9_droute.log flow/route_detail.tcl > /dev/null

$(BUILD)/10_eco.odb: $(KEY_ECO) $(BUILD)/9_droute.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/10_eco.log flow/eco.tcl > /dev/null

$(FINAL).odb: $(KEY_FINAL) $(BUILD)/10_eco.odb
	$(PNR_RUN) $(PNR_LOG) $(BUILD)/10_final.log flow/finish.tcl > /dev/null

$(FINAL).def $(FINAL).spef: $(FINAL).odb ;

$(FINAL).gds: $(FINAL).odb flow/gds.py
	GDS_DEF=$(FINAL).def GDS_OUT=$@ LAYOUT_TECH=$(LAYOUT_TECH) CELL_GDS="$(CELL_GDS)" \
	MACRO_GDS="$(MACRO_GDS)" GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	$(GDS_RUN) flow/gds.py > $(BUILD)/11_gds.log 2>&1 || { tail -5 $(BUILD)/11_gds.log; exit 1; }

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: handoff

HANDOFF       := $(BUILD)/handoff
HANDOFF_CELL  := $(HANDOFF)/$(DESIGN)
HANDOFF_VIEWS := $(HANDOFF_CELL).gds $(HANDOFF_CELL).lef $(HANDOFF_CELL).v $(HANDOFF_CELL)_physical.v \
                 $(HANDOFF_CELL)_ss.lib $(HANDOFF_CELL)_ff.lib $(HANDOFF_CELL)_ss.spef $(HANDOFF_CELL)_ff.spef \
                 $(HANDOFF_CELL)_func.sdc $(HANDOFF_CELL)_shift.sdc

# The views come first, so that a failed rule leaves them complete.
handoff: $(HANDOFF_VIEWS)
	$(CHECK_VIEWS) CHECK_PENDING=tb/pending CHECK_DEF=$(FINAL).def CHECK_SDC=$(FUNC_SDC) RULES_REPORT=$(HANDOFF)/rules.txt \
	$(PNR_RUN) $(PNR_LOG) $(HANDOFF)/rules.log scripts/check_rules.tcl

$(HANDOFF_CELL).gds: $(FINAL).gds
	@mkdir -p $(HANDOFF)
	cp $< $@

# Abstract and both netlists come from one session.
$(HANDOFF_CELL).lef $(HANDOFF_CELL).v $(HANDOFF_CELL)_physical.v &: $(FINAL).odb flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_DIR=$(HANDOFF) $(PNR_RUN) $(PNR_LOG) $(HANDOFF)/views.log flow/handoff.tcl > /dev/null

# One session a corner
$(HANDOFF_CELL)_%.lib: $(FINAL).odb $(FUNC_SDC) flow/handoff_model.tcl
	@mkdir -p $(HANDOFF)
	$(CHECK_VIEWS) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$* HANDOFF_SPEF=$(FINAL).spef \
	$(PNR_RUN) $(PNR_LOG) $(HANDOFF)/model_$*.log flow/handoff_model.tcl > /dev/null

# The kit has one set of extraction rules, so both corners get the same
# parasitics.
$(HANDOFF_CELL)_ss.spef $(HANDOFF_CELL)_ff.spef: $(FINAL).odb
	@mkdir -p $(HANDOFF)
	cp $(FINAL).spef $@

# One session a mode, written out resolved
$(HANDOFF_CELL)_%.sdc: $(FINAL).odb $(FUNC_SDC) $(SHIFT_SDC) flow/handoff_sdc.tcl
	@mkdir -p $(HANDOFF)
	$(CHECK_VIEWS) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$* \
	$(PNR_RUN) $(PNR_LOG) $(HANDOFF)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null

# ============================================================================
# Reports
# ============================================================================

report-place: $(BUILD)/6_dplace.odb
	REPORT_STAGE=6_dplace $(PNR_RUN) $(PNR_LOG) $(REPORTS)/6_dplace_timing.log flow/report_timing.tcl > /dev/null

# ============================================================================
# Equivalence
# ============================================================================

.PHONY: equivalence equivalence-bad

# Scan outputs that only the layout drives, and the inputs that hold scan off
SCAN_OUTPUTS := scan_out
SCAN_HOLD    := scan_en=0 scan_mode=0

equivalence: $(BUILD)/$(FINAL_STAGE).v $(BUILD)/1_synth.v
	$(call equiv_prove,$(BUILD)/equivalence,$(BUILD)/$(FINAL_STAGE).v,$(EQUIV_PASS))

# The proof must find the difference in a netlist with one gate swapped.
SWAP_FROM    := AND2x2_ASAP7_75t_L
SWAP_TO      := OR2x2_ASAP7_75t_L

equivalence-bad: $(BUILD)/$(FINAL_STAGE).v $(BUILD)/1_synth.v
	tclsh scripts/netlist_swap_gate.tcl $(BUILD)/$(FINAL_STAGE).v $(BUILD)/$(FINAL_STAGE)_swapped.v $(SWAP_FROM) $(SWAP_TO)
	$(call equiv_prove,$(BUILD)/equivalence_bad,$(BUILD)/$(FINAL_STAGE)_swapped.v,$(EQUIV_DIFFER))

# ============================================================================
# Checks and pictures
# ============================================================================

check-floorplan: $(BUILD)/6_dplace.odb
	CHECK_DEF=$(BUILD)/6_dplace.def FLOORPLAN_REPORT=$(REPORTS)/floorplan.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a floorplan that breaks its targets.
check-floorplan-bad:
	@mkdir -p $(REPORTS)
	! CHECK_DEF=tests/cases/floorplan_bad.def FLOORPLAN_REPORT=tests/cases/floorplan_bad.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_floorplan_bad.log scripts/check_floorplan.tcl

.PHONY: check-clock check-clock-bad check-rules check-rules-bad check-route check-route-bad check-views check-views-bad

check-clock: $(FINAL).odb
	$(CHECK_VIEWS) CHECK_PENDING=tb/pending CHECK_DEF=$(FINAL).def CHECK_SPEF=$(FINAL).spef CHECK_SDC=$(FUNC_SDC) CLOCK_REPORT=$(REPORTS)/clock.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_clock.log scripts/check_clock.tcl

# The check must fail on a tree with skew and a short insertion delay.
check-clock-bad:
	@mkdir -p $(REPORTS)
	! CHECK_DEF=tests/cases/clock_bad.def CHECK_SDC=tests/cases/clock_bad.sdc CLOCK_REPORT=$(REPORTS)/clock_bad.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_clock_bad.log scripts/check_clock.tcl

check-rules: $(FINAL).odb
	$(CHECK_VIEWS) CHECK_PENDING=tb/pending CHECK_DEF=$(FINAL).def CHECK_SDC=$(FUNC_SDC) RULES_REPORT=$(REPORTS)/rules.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_rules.log scripts/check_rules.tcl

# The check must fail on a layout that breaks each rule, and each rule
# must report its own failure.
RULES_BAD := trunk_routed trunk_layers leaf_layers reserved_M6 reserved_M7 reserved_supply supply_layers padding

check-rules-bad:
	@mkdir -p $(REPORTS)
	! CHECK_DEF=tests/cases/rules_bad.def CHECK_SDC=tests/cases/rules_bad.sdc RULES_REPORT=$(REPORTS)/rules_bad.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/check_rules_bad.log scripts/check_rules.tcl
	@for rule in $(RULES_BAD); do \
	    grep -q "^FAIL *$$rule " $(REPORTS)/check_rules_bad.log || { echo "rule $$rule did not fail"; exit 1; }; \
	done

# Every master of the final DEF has a LEF macro, Liberty at both corners and
# a layout. Fill and tap cells have no signal pin and need no Liberty.
VIEWS_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(EXTRA_CELL_LEFS) $(MACRO_LEFS)
VIEWS_SLOW   = $(SLOW_LIBS) $(REPAIR_LIBS) $(EXTRA_SLOW_LIBS) $(MACRO_LIBS)
VIEWS_FAST   = $(FAST_LIBS) $(FAST_REPAIR_LIBS) $(EXTRA_FAST_LIBS) $(MACRO_LIBS)
VIEWS_GDS    = $(CELL_GDS) $(EXTRA_CELL_GDS) $(MACRO_GDS)

check-views: $(FINAL).odb
	@mkdir -p $(REPORTS)
	python3 scripts/check_views.py --def $(FINAL).def --lef $(VIEWS_LEFS) --slow $(VIEWS_SLOW) \
	    --fast $(VIEWS_FAST) --gds $(VIEWS_GDS) --allow-no-gds '$(GDS_ALLOW_EMPTY)' --report $(REPORTS)/views.txt

# The check must fail when the cells' fast views are left out.
check-views-bad: $(FINAL).odb
	@mkdir -p $(REPORTS)
	! python3 scripts/check_views.py --def $(FINAL).def --lef $(VIEWS_LEFS) --slow $(VIEWS_SLOW) \
	    --fast $(MACRO_LIBS) --gds $(VIEWS_GDS) --allow-no-gds '$(GDS_ALLOW_EMPTY)' --report $(REPORTS)/views_bad.txt
	grep -q '^FAIL *liberty_ff ' $(REPORTS)/views_bad.txt

# Router markers, open nets and final slack, each unless tb/pending
# lists it
ROUTE_CASE := tests/cases/route_bad

check-route: $(FINAL).odb
	python3 scripts/check_route.py --drc $(REPORTS)/10_eco_drc.rpt \
	    --wiring $(REPORTS)/10_eco_wiring.txt $(REPORTS)/10_eco_nets.txt \
	    --summary $(REPORTS)/10_final_summary.txt --pending tb/pending \
	    --report $(REPORTS)/route_check.txt

# The check must fail on each item of a route that breaks them all.
check-route-bad:
	@mkdir -p $(REPORTS)
	! python3 scripts/check_route.py --drc $(ROUTE_CASE)/drc.rpt \
	    --wiring $(ROUTE_CASE)/wiring.txt $(ROUTE_CASE)/nets.txt \
	    --summary $(ROUTE_CASE)/summary.txt --pending $(ROUTE_CASE)/pending \
	    --report $(REPORTS)/route_check_bad.txt
	test $$(grep -c '^FAIL' $(REPORTS)/route_check_bad.txt) -eq 5

# The routed block, from the DEF that the final stage writes beside its database
picture: $(FINAL).def
	@mkdir -p $(REPORTS)
	$(VIEW_RUN) -gui $(VIEW_LOG) $(REPORTS)/picture.log flow/picture.tcl > /dev/null

# Static IR drop of both nets from a sign-off folder, over the die of the DEF
IR_DIR       ?= build/signoff/$(DESIGN)/ir
IR_LABEL     ?=

drop-map: $(FINAL).def
	@mkdir -p $(REPORTS)
	python3 scripts/drop_map.py $(IR_DIR) --def $(FINAL).def --label '$(IR_LABEL)' --out $(REPORTS)/drop_map.png

# Surroundings of the trunk wires that the rule report lists, and a zoomed
# picture of one of them (STEP_NETS, the trunk first, and STEP_AREA in um)
STEP_NETS    ?=
STEP_AREA    ?=

trunk-steps: $(FINAL).def
	CHECK_DEF=$(FINAL).def RULES_REPORT=$(REPORTS)/rules.txt DIAG_REPORT=$(REPORTS)/trunk_steps.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/trunk_steps.log runs/trunk_steps/diagnose.tcl > /dev/null
	if [ -n "$(STEP_NETS)" ]; then \
	    SITE_DEF=$(FINAL).def SITE_NETS="$(STEP_NETS)" SITE_AREA="$(STEP_AREA)" SITE_IMAGE=$(REPORTS)/trunk_step.png \
	    $(VIEW_RUN) -gui $(VIEW_LOG) $(REPORTS)/trunk_step.log runs/trunk_steps/site.tcl > /dev/null; \
	fi

# Hold slack of every endpoint at the fast corner, as the flow times it,
# to set beside a sign-off's (runs/hold_compare/compare.py)
hold-endpoints: $(FINAL).odb
	ENDPOINT_REPORT=$(REPORTS)/hold_endpoints.txt \
	$(PNR_RUN) $(PNR_LOG) $(REPORTS)/hold_endpoints.log runs/hold_compare/endpoints.tcl > /dev/null

clean-flow:
	rm -rf $(BUILD)

# ============================================================================
# Four-state check
# ============================================================================

.PHONY: x-check x-check-bad x-check-netlist

XCHECK          := $(BUILD)/xcheck
XCHECK_TOP      := l2tlb_xcheck_tb
XCHECK_TB       := tb/l2tlb_xcheck_tb.sv
XCHECK_GATE_TB  := tb/l2tlb_xcheck_gate.sv
XCHECK_MACROS   := model/fakeram_256x128.sv model/fakeram_256x64.sv
TOP_FILE        := $(filter %/$(DESIGN).sv,$(RTL_FILES))

# The RTL instantiates the kit clock gate, whose model is made from Liberty.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
CLOCK_GATE_LIB  := $(strip $(foreach lib,$(SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))

# The port lists come from the top level's declarations.
define xcheck_prepare
rm -rf $(1) && mkdir -p $(1)
tclsh scripts/port_checks.tcl $(TOP_FILE) $(DESIGN) $(1)
endef

# Arguments: run folder, design files, further simulator options
define xcheck_sim
printf '%s\n' $(2) $(XCHECK_MACROS) $(XCHECK_TB) > $(1)/files.f
$(call four_state_sim,$(1)/files.f,$(1),$(XCHECK_TOP),$(3)) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code
@grep -E '^(UNKNOWN|TIMEOUT|Counters|Checked|note|FAIL|XCHECK|ERROR|FATAL)' $(1)/sim.log || tail -20 $(1)/sim.log
endef

x-check:
	$(call xcheck_prepare,$(XCHECK)/rtl)
	tclsh scripts/clock_gate_model.tcl $(CLOCK_GATE_LIB) $(CLOCK_GATE_CELL) $(XCHECK)/rtl/clock_gate.v
	$(call xcheck_sim,$(XCHECK)/rtl,$(RTL_FILES) $(XCHECK)/rtl/clock_gate.v $(XCHECK_GATE_TB))
	@test "$$(cat $(XCHECK)/rtl/exit_code)" = 0 && grep -q '^XCHECK PASS' $(XCHECK)/rtl/sim.log

# The check must fail on RTL in which one control register keeps its
# unknown start value through the reset.
XCHECK_BAD_FILE     := rtl/l2tlb_fill_buffer.sv
XCHECK_BAD_REGISTER := ptw_req_valid
XCHECK_BAD_COPY     := $(XCHECK)/bad/rtl/$(notdir $(XCHECK_BAD_FILE))

x-check-bad:
	$(call xcheck_prepare,$(XCHECK)/bad)
	tclsh scripts/drop_reset.tcl $(XCHECK_BAD_FILE) $(XCHECK_BAD_REGISTER) $(XCHECK_BAD_COPY)
	tclsh scripts/clock_gate_model.tcl $(CLOCK_GATE_LIB) $(CLOCK_GATE_CELL) $(XCHECK)/bad/clock_gate.v
	$(call xcheck_sim,$(XCHECK)/bad,$(patsubst $(XCHECK_BAD_FILE),$(XCHECK_BAD_COPY),$(RTL_FILES)) $(XCHECK)/bad/clock_gate.v $(XCHECK_GATE_TB))
	@test "$$(cat $(XCHECK)/bad/exit_code)" != 0 && grep -q '^UNKNOWN .*: $(XCHECK_BAD_REGISTER) = ' $(XCHECK)/bad/sim.log

# The kit has Verilog models of its RVT cells only. The LVT and SLVT cells
# of the netlist have the same functions, so a copy of the netlist names
# the RVT cells instead.
XCHECK_NETLIST  ?= $(BUILD)/$(FINAL_STAGE).v
CELL_MODELS     := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

x-check-netlist: $(XCHECK_NETLIST)
	$(call xcheck_prepare,$(XCHECK)/netlist)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(XCHECK_NETLIST) > $(XCHECK)/netlist/$(DESIGN).v
	$(call xcheck_sim,$(XCHECK)/netlist,$(CELL_MODELS) $(XCHECK)/netlist/$(DESIGN).v,$(FOUR_STATE_GATE))
	@test "$$(cat $(XCHECK)/netlist/exit_code)" = 0 && grep -q '^XCHECK PASS' $(XCHECK)/netlist/sim.log

# ============================================================================
# Scan shift simulation
# ============================================================================

.PHONY: scan-shift scan-shift-bad

# Any stage netlist with the order of its chains may be given instead.
SCAN_NETLIST   ?= $(FINAL).v
SCAN_ORDER     ?= $(REPORTS)/scan_order.txt
SCAN_CHAINS    ?= $(REPORTS)/scan_chains.txt
SCAN_DIR       := $(BUILD)/scan_shift

CELL_MODELS    := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
                  $(PLATFORM_DIR)/verilog/stdcell/empty.v
SEQ_LIBS       := $(strip $(foreach lib,$(SLOW_LIBS) $(REPAIR_LIBS) $(EXTRA_SLOW_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib))))
MACRO_MODELS   := model/fakeram_256x128.sv model/fakeram_256x64.sv
SCAN_BENCH     := tb/scan_shift_tb.sv

$(REPORTS)/scan_order.txt $(REPORTS)/scan_chains.txt: $(BUILD)/5_chains.odb ;

# Arguments: run folder, netlist. The run leaves its exit code in the folder.
define scan_shift_run
tclsh scripts/scan_shift_bench.tcl -netlist $(2) -order $(SCAN_ORDER) -chains $(SCAN_CHAINS) \
    -liberty '$(SEQ_LIBS)' -models '$(CELL_MODELS)' -own '$(notdir $(basename $(MACRO_MODELS)))' \
    -out $(1) > $(1)/bench.log 2>&1 || { cat $(1)/bench.log; exit 1; }
{ $(SCAN_SIM_RUN) $(SCAN_SIM_INCLUDE) $(1) $(1)/scan_cells.v $(CELL_MODELS) $(MACRO_MODELS) $(2) \
    $(SCAN_BENCH) $(SCAN_SIM_TOP) scan_shift_tb > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code; }
@sed -n '/^chain /,/scan shift:/p' $(1)/sim.log
endef

scan-shift: $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(call scan_shift_run,$(SCAN_DIR),$(SCAN_NETLIST))
	@test "$$(cat $(SCAN_DIR)/exit_code)" = 0 || { tail -20 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -q '^scan shift: all .* chains passed' $(SCAN_DIR)/sim.log

# Each copy of the netlist carries one fault, and its target passes only
# when the bench itself reports failed chains.
SCAN_FAULTS    := swap break skip invert
SCAN_INVERTER  := INVx1_ASAP7_75t_L
SCAN_BAD       := $(addprefix scan-shift-bad-,$(SCAN_FAULTS))

.PHONY: $(SCAN_BAD)
scan-shift-bad: $(SCAN_BAD)

$(SCAN_BAD): scan-shift-bad-%: $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR)_$* && mkdir -p $(SCAN_DIR)_$*
	tclsh scripts/netlist_break_scan.tcl $(SCAN_NETLIST) $(SCAN_ORDER) $(SCAN_DIR)_$*/netlist.v $* $(SCAN_INVERTER)
	$(call scan_shift_run,$(SCAN_DIR)_$*,$(SCAN_DIR)_$*/netlist.v)
	@echo "exit code $$(cat $(SCAN_DIR)_$*/exit_code), $(SCAN_SIM_FAIL) expected"
	@test "$$(cat $(SCAN_DIR)_$*/exit_code)" = $(SCAN_SIM_FAIL)
	@grep -q 'scan shift: [0-9]* of [0-9]* chains failed' $(SCAN_DIR)_$*/sim.log
	rm -f $(SCAN_DIR)_$*/netlist.v

# ============================================================================
# Collision figures
# ============================================================================

.PHONY: collision collision-bad

COLLISION_BUILD := verilator --binary -j 2 -O2 --quiet -Wno-fatal --Mdir . -o collision_figures \
                   --top-module collision_figures
export COLLISION_BUILD

collision:
	scripts/collision.sh model/l2tlb_model.sv $(BUILD)/collision

# The figures must fail for the model with the set hash of release 1.1,
# which the model's part of eco/hash.patch, taken back, restores.
COLLISION_BAD := $(BUILD)/collision_bad_model

collision-bad:
	rm -rf $(COLLISION_BAD) && mkdir -p $(COLLISION_BAD)/model
	cp model/l2tlb_model.sv $(COLLISION_BAD)/model/
	awk '/^--- / {keep = ($$2 == "a/model/l2tlb_model.sv")} keep' eco/hash.patch | patch -s -R -p1 -d $(COLLISION_BAD)
	! scripts/collision.sh $(COLLISION_BAD)/model/l2tlb_model.sv $(BUILD)/collision_bad

# ============================================================================
# Threshold and hold cell recovery
# ============================================================================

include eco/recover.mk

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: ci ci-function ci-early

CI_DIR       := build/ci
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

# Two branches run side by side in each phase, 7 threads for the layout
# and 4 for the rest, which stays within the machine's 15 cores. The
# layout branch keeps the flow's 7 threads, since the flow repeats exactly
# only at a fixed thread count. The recovery, its gate and its checks run
# in make signoff only.
CI_LAYOUT_THREADS := 7
CI_OTHER_THREADS  := 4
CI_FIRST_LAYOUT   := flow
CI_FIRST_OTHER    := ci-function collision collision-bad x-check x-check-bad \
                     check-floorplan-bad check-clock-bad check-rules-bad check-route-bad
CI_SECOND_LAYOUT  := equivalence check-views check-views-bad check-clock check-rules
CI_SECOND_OTHER   := ci-early check-floorplan check-route scan-shift scan-shift-bad x-check-netlist

ci-function:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only $(CI_FUNCTION) --out $(CI_DIR)/function

ci-early: $(BUILD)/6_dplace.odb
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/6_dplace.def --out $(CI_DIR)/early

# The first phase builds the flow beside the function checks and the
# checks' bad cases, and the second checks the flow's layout, the
# equivalence proof among them.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@ci_start=$$(date +%s); \
	scripts/ci_steps.sh $(CI_DIR) first_layout $(CI_LAYOUT_THREADS) $(CI_FIRST_LAYOUT) & \
	scripts/ci_steps.sh $(CI_DIR) first_other $(CI_OTHER_THREADS) $(CI_FIRST_OTHER); \
	wait; \
	scripts/ci_steps.sh $(CI_DIR) second_layout $(CI_LAYOUT_THREADS) $(CI_SECOND_LAYOUT) & \
	scripts/ci_steps.sh $(CI_DIR) second_other $(CI_OTHER_THREADS) $(CI_SECOND_OTHER); \
	wait; \
	cat $(CI_DIR)/first_layout.result $(CI_DIR)/first_other.result \
	    $(CI_DIR)/second_layout.result $(CI_DIR)/second_other.result > $(CI_DIR)/summary.txt; \
	passed=$$(grep -c '^pass' $(CI_DIR)/summary.txt); \
	failed=$$(grep -vc '^pass' $(CI_DIR)/summary.txt); \
	steps=$$(echo $(CI_FIRST_LAYOUT) $(CI_FIRST_OTHER) $(CI_SECOND_LAYOUT) $(CI_SECOND_OTHER) | wc -w); \
	if [ $$((passed + failed)) -ne $$steps ]; then failed=$$((steps - passed)); fi; \
	echo "$$passed passed, $$failed failed in $$(($$(date +%s) - ci_start)) s" | tee -a $(CI_DIR)/summary.txt; \
	test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off of the block and the project's own checks of the
# targets that it does not measure. Every part runs, and the target fails
# if any failed.
.PHONY: signoff

# The sign-off's jobs are set apart from the flow's threads, which fix the
# layout. Its clock and SDC audits ran past 120 minutes on release 1.4
# (runs/signoff_r16.rst).
SIGNOFF_JOBS ?= $(THREADS)

# The flow, the recovery on its final database, and the configuration with
# the project's checks (eco/recover.mk)
signoff: rec-signoff

# ============================================================================
# Protocol models
# ============================================================================

# Outside CI: each model may take up to five minutes on four threads.
.PHONY: model
model:
	MODEL_OUT=$(BUILD)/model sh model/murphi/run_models.sh
