# -----------------------------------------------------------------------------
# tools.mk : tool commands for synthesis, layout, simulation, equivalence
# -----------------------------------------------------------------------------
# Every other file of the flow names a step by these variables alone.

TOOLS_DIR     ?= tools
THREADS       ?= 8

# =============================================================================
# Programs
# =============================================================================
SYNTH         ?= gatesyn
PNR           ?= laypnr
SIM           ?= poppy
EQUIV         ?= eqcheck
OPENROAD      ?= openroad

# =============================================================================
# Command lines
# =============================================================================
# Synthesis reads its settings from SYNTH_* variables in the environment.
SYNTH_RUN      = $(SYNTH) $(TOOLS_DIR)/synth.tcl

# One Tcl stage per layout call, with a fixed thread count
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Pictures come from OpenROAD itself, which reads DEF but not the layout database
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp $(OPENROAD) -exit -no_init -no_splash -threads 4

# Equivalence prepares the netlist, the reference and the job, then proves
EQUIV_RUN      = python3 $(TOOLS_DIR)/equiv.py

SIM_RUN        = $(SIM) sim

# Simulation of one file list, whose last module is the top
SIM_FILELIST   = $(SIM_RUN) -f

# Layout streams come from KLayout in batch mode
KLAYOUT       ?= klayout
STREAM_RUN     = $(KLAYOUT) -zz -r
