# -----------------------------------------------------------------------------
# analysis.mk : worst paths and hold cells of the signed-off layouts
# -----------------------------------------------------------------------------
# Included by the top Makefile. Each timing session reads a level as its
# sign-off run did, from that run's parasitics and effective SDC.

ANALYSIS_DIR   := $(BUILD)/analysis
ANALYSIS_CPUS  ?= 0-3
ANALYSIS_TIMER  = taskset -c $(ANALYSIS_CPUS) $(STA) -no_init -no_splash -exit -threads 1
PATHS_RECORD   := runs/worst_paths.txt

SLICE_LIBERTY   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
TOP_LIBERTY     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib $(SLICE_SIGNOFF_VIEWS)/msb_slice_$(1).lib

# $(call paths_run,LEVEL,NETLIST,LIBERTY,MODE,CORNER)
paths_run = PATHS_PLATFORM=$(PLATFORM_DIR) PATHS_CORNER=$(5) PATHS_LIBERTY="$(3)" PATHS_NETLIST=$(2) \
  PATHS_TOP=$(1) PATHS_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(5).spef \
  PATHS_SDC=$(SIGNOFF_OUT)/$(1)/timing/$(4)/$(5)/effective.sdc PATHS_OUT=$(ANALYSIS_DIR)/paths/$(1)_$(4)_$(5) \
  PATHS_COUNT=5 PATHS_RELEASE="$$(test $(4) = shift && echo scan_en)" $(ANALYSIS_TIMER) scripts/analysis/worst_paths.tcl > $(ANALYSIS_DIR)/paths/$(1)_$(4)_$(5).log 2>&1

.PHONY: worst-paths hold-cells

# =============================================================================
# Worst paths
# =============================================================================
# Setup at SS, hold at SS and FF, in both modes and at both levels
worst-paths:
	@mkdir -p $(ANALYSIS_DIR)/paths
	@for mode in func shift; do for corner in SS FF; do \
	  $(call paths_run,msb_slice,$(SLICE_DIR)/final.v,$(SLICE_LIBERTY),$${mode},$${corner}) || exit 1; \
	  $(call paths_run,tungsten_msb,$(TOP_DIR)/final.v,$(call TOP_LIBERTY,$${corner}),$${mode},$${corner}) || exit 1; \
	done; done
	python3 scripts/analysis/worst_paths.py \
	  $(foreach level,msb_slice tungsten_msb,$(foreach mode,func shift, \
	    "$(level) $(mode) setup SS=$(ANALYSIS_DIR)/paths/$(level)_$(mode)_SS.setup.rpt" \
	    "$(level) $(mode) hold SS=$(ANALYSIS_DIR)/paths/$(level)_$(mode)_SS.hold.rpt" \
	    "$(level) $(mode) hold FF=$(ANALYSIS_DIR)/paths/$(level)_$(mode)_FF.hold.rpt")) \
	  > $(ANALYSIS_DIR)/worst_paths.txt
	cat $(ANALYSIS_DIR)/worst_paths.txt

# =============================================================================
# Hold cells
# =============================================================================
# Each hold cell of the routed layouts with the worst hold path through it at
# FF, and the cells by endpoint group
# $(call hold_run,LEVEL,NETLIST,LIBERTY)
hold_run = HOLD_PLATFORM=$(PLATFORM_DIR) HOLD_CORNER=FF HOLD_LIBERTY="$(3)" HOLD_NETLIST=$(2) HOLD_TOP=$(1) \
  HOLD_SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/FF.spef HOLD_SDC=$(SIGNOFF_OUT)/$(1)/timing/func/FF/effective.sdc \
  HOLD_PATTERN='hold*' HOLD_OUT=$(ANALYSIS_DIR)/hold_$(1).tsv \
  $(ANALYSIS_TIMER) scripts/analysis/hold_cells.tcl > $(ANALYSIS_DIR)/hold_$(1).log 2>&1

hold-cells:
	@mkdir -p $(ANALYSIS_DIR)
	$(call hold_run,msb_slice,$(SLICE_DIR)/final.v,$(SLICE_LIBERTY))
	$(call hold_run,tungsten_msb,$(TOP_DIR)/final.v,$(call TOP_LIBERTY,FF))
	python3 scripts/analysis/hold_groups.py $(ANALYSIS_DIR)/hold_msb_slice.tsv --level slice
	python3 scripts/analysis/hold_groups.py $(ANALYSIS_DIR)/hold_tungsten_msb.tsv --level top

# =============================================================================
# DRC draws
# =============================================================================
# Each draw of the sign-off deck checks a fifth of the die's windows. More
# draws, each in a folder of its own, and the windows that all of them
# checked together with the whole run's. The whole run is seed 1.
DRC_SEEDS_SLICE ?= $(shell seq 2 21)
DRC_SEEDS_TOP   ?= $(shell seq 2 26)
DRC_JOBS       ?= 4
PYTHON_EXE     ?= python3

.PHONY: drc-draws-slice drc-draws-top drc-coverage

# $(call seed_order,LEVEL): draw folders of a level in seed order
seed_order = $(shell ls -d $(SIGNOFF_OUT)/$(1)_drc_seed* 2>/dev/null | sort -V)

drc-draws-slice:
	for seed in $(DRC_SEEDS_SLICE); do \
	  $(SIGNOFF) run signoff/msb_slice.toml -j $(DRC_JOBS) --only drc --seed $$seed \
	    --out $(SIGNOFF_OUT)/slice_drc_seed$$seed > $(ANALYSIS_DIR)/slice_drc_seed$$seed.log 2>&1; \
	  grep -q "SIGNOFF PARTIAL" $(ANALYSIS_DIR)/slice_drc_seed$$seed.log || exit 1; \
	done

drc-draws-top:
	for seed in $(DRC_SEEDS_TOP); do \
	  $(SIGNOFF) run signoff/tungsten_msb.toml -j $(DRC_JOBS) --only drc --seed $$seed \
	    --out $(SIGNOFF_OUT)/top_drc_seed$$seed > $(ANALYSIS_DIR)/top_drc_seed$$seed.log 2>&1; \
	  grep -q "SIGNOFF PARTIAL" $(ANALYSIS_DIR)/top_drc_seed$$seed.log || exit 1; \
	done

drc-coverage:
	$(PYTHON_EXE) scripts/analysis/drc_coverage.py $(SIGNOFF_OUT)/msb_slice $(call seed_order,slice) \
	  --report $(ANALYSIS_DIR)/drc_coverage_slice.txt
	$(PYTHON_EXE) scripts/analysis/drc_coverage.py $(SIGNOFF_OUT)/tungsten_msb $(call seed_order,top) \
	  --report $(ANALYSIS_DIR)/drc_coverage_top.txt

# =============================================================================
# Bad inputs
# =============================================================================
# Each analysis must stop on input that it cannot read, with the message
# given. The coverage case mixes the draws of the two levels.
ANALYSIS_CASES := tests/cases/analysis

# $(call analysis_expect,CASE,MESSAGE,COMMAND)
analysis_expect = if $(3) > $(ANALYSIS_DIR)/$(1).out 2>&1; then \
    echo "case $(1): the analysis passed a bad input"; exit 1; \
  elif grep -q "$(2)" $(ANALYSIS_DIR)/$(1).out; then \
    echo "case $(1): failed as it must"; \
  else \
    echo "case $(1): failed for another reason, see $(ANALYSIS_DIR)/$(1).out"; exit 1; \
  fi

.PHONY: analysis-cases
analysis-cases:
	@mkdir -p $(ANALYSIS_DIR)
	@$(call analysis_expect,cut_report,holds no complete path,python3 scripts/analysis/worst_paths.py cut=$(ANALYSIS_CASES)/cut_report.rpt)
	@$(call analysis_expect,no_cells,no hold cell in the table,python3 scripts/analysis/hold_groups.py $(ANALYSIS_CASES)/no_cells.tsv --level top)
	@$(call analysis_expect,mixed_draws,checked another GDS,$(PYTHON_EXE) scripts/analysis/drc_coverage.py $(SIGNOFF_OUT)/msb_slice $(SIGNOFF_OUT)/tungsten_msb)
