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

FLOW_COMMON   := flow/settings.tcl flow/common.tcl
KEY_SYNTH     := $(call stage_key,synth,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(SLOW_LIBS) $(TOOL_VERSIONS))
KEY_FLOORPLAN := $(call stage_key,floorplan,$(KEY_SYNTH) $(FLOW_COMMON) flow/floorplan.tcl $(FUNC_SDC) $(wildcard $(PNR_HOOKS)/floorplan.tcl))
KEY_SCAN      := $(call stage_key,scan,$(KEY_FLOORPLAN) $(FLOW_COMMON) flow/scan_swap.tcl)
KEY_GPLACE    := $(call stage_key,gplace,$(KEY_SCAN) $(FLOW_COMMON) flow/place_global.tcl $(wildcard $(PNR_HOOKS)/place_global.tcl))
KEY_CHAINS    := $(call stage_key,chains,$(KEY_GPLACE) $(FLOW_COMMON) flow/scan_stitch.tcl)
KEY_DPLACE    := $(call stage_key,dplace,$(KEY_CHAINS) $(FLOW_COMMON) flow/place_detail.tcl $(wildcard $(PNR_HOOKS)/place_detail.tcl))

# ============================================================================
# Flow stages
# ============================================================================

.PHONY: report-place synth floorplan scan place chains dplace flow check-floorplan check-floorplan-bad picture clean-flow

synth:      $(BUILD)/1_synth.v
floorplan:  $(BUILD)/2_floorplan.odb
scan:       $(BUILD)/3_scan.odb
place:      $(BUILD)/4_gplace.odb
chains:     $(BUILD)/5_chains.odb
dplace:     $(BUILD)/6_dplace.odb
flow:       dplace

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

# ============================================================================
# Reports
# ============================================================================

report-place: $(BUILD)/6_dplace.odb
	REPORT_STAGE=6_dplace $(PNR_RUN) $(PNR_LOG) $(REPORTS)/6_dplace_timing.log flow/report_timing.tcl > /dev/null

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

picture: $(BUILD)/6_dplace.odb
	$(VIEW_RUN) $(VIEW_LOG) $(REPORTS)/picture.log flow/picture.tcl > /dev/null

clean-flow:
	rm -rf $(BUILD)
