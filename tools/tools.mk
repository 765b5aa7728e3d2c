# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis and layout
# ----------------------------------------------------------------------------

THREADS       ?= 7

# Versions
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null | head -1)
VIEW_VERSION  := $(shell openroad -version 2>/dev/null | head -1)
TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(VIEW_VERSION)

# Synthesis
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_RUN      = gatesyn $(SYNTH_SCRIPT)

# Layout stages
PNR_HOOKS     := tools/hooks
PNR_RUN        = laypnr -exit -no_splash -threads $(THREADS)
PNR_LOG        = -log

# GDS merge, with a Python that has the klayout module
GDS_RUN       ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Pictures
VIEW_RUN       = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)
VIEW_LOG       = -log

export PNR_HOOKS

# Equivalence
include tools/eqcheck.mk

# Four-state simulation
include tools/four_state.mk

# Scan shift simulation
include tools/scan_sim.mk
