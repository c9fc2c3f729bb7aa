# -----------------------------------------------------------------------------
# dft.mk : stuck-at fault grading, scan patterns and their simulation
# -----------------------------------------------------------------------------

DFT_DIR     := $(BUILD)/dft
DFT_CASES   := tests/cases/dft
DFT_CPUS    ?= 12-14
DFT_THREADS ?= 3

# The grader's SAT solver comes from PyPI into a folder of its own
DFT_VENV    := $(DFT_DIR)/venv
DFT_PYTHON  := $(DFT_VENV)/bin/python
DFT_ENGINE  := $(DFT_DIR)/fault_engine
DFT_RUN      = taskset -c $(DFT_CPUS)
DFT_SIM      = $(DFT_RUN) $(SIM_FILELIST)

DFT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
DFT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
DFT_SLICE_MAP     := $(BUILD)/handoff/msb_slice
DFT_TOP_MAP       := $(BUILD)/handoff/tungsten_msb
DFT_SLICE_BOXES   := sim/models/fakeram_256x64.sv
DFT_TOP_BOXES     := sim/models/fakeram_256x64.sv sim/models/fakeram7_128x64.sv
DFT_CHECK_COUNT   ?= 16

# The SAT phase of the whole block is bounded, and faults not reached count as aborted
DFT_SLICE_SAT_MINUTES ?= 20
DFT_TOP_SAT_MINUTES   ?= 20

.PHONY: fault-grade-slice fault-grade-top fault-patterns-check dft-cases

# =============================================================================
# Tools
# =============================================================================
$(DFT_PYTHON):
	python3 -m venv $(DFT_VENV)
	$(DFT_VENV)/bin/pip install --quiet python-sat==1.9.dev24

$(DFT_ENGINE): scripts/dft/fault_engine.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

# =============================================================================
# Fault grading
# =============================================================================
# $(call fault_grade,NETLISTS,TOP,BOXES,CLOCKS,TIES,MAP,WORK,MINUTES)
fault_grade = $(DFT_RUN) $(DFT_PYTHON) scripts/dft/fault_grade.py $(1) --top $(2) \
  --platform $(PLATFORM_DIR) --black-box $(basename $(notdir $(3))) --black-box-models $(3) \
  --clocks $(4) --tie $(5) --chain-map $(6)/scan_flops.csv --chain-list $(6)/scan_chains.csv \
  --engine $(DFT_ENGINE) --threads $(DFT_THREADS) --sat-minutes $(8) \
  --work $(7) --patterns $(7)/$(2).patterns --report $(7)/fault_grade.rpt

fault-grade-slice: $(DFT_PYTHON) $(DFT_ENGINE)
	@mkdir -p $(DFT_DIR)/slice
	$(call fault_grade,$(DFT_SLICE_NETLIST),msb_slice,$(DFT_SLICE_BOXES),clk,scan_en=0 rst_n=1,$(DFT_SLICE_MAP),$(DFT_DIR)/slice,$(DFT_SLICE_SAT_MINUTES))

fault-grade-top: $(DFT_PYTHON) $(DFT_ENGINE)
	@mkdir -p $(DFT_DIR)/top
	$(call fault_grade,$(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST),tungsten_msb,$(DFT_TOP_BOXES),clk pclk,scan_en=0 rst_n=1 presetn=1,$(DFT_TOP_MAP),$(DFT_DIR)/top,$(DFT_TOP_SAT_MINUTES))

# =============================================================================
# Pattern simulation
# =============================================================================
# Each level's first patterns go through its routed netlist, after a flush
# of every chain. The grade of a level must have been run first.
DFT_SLICE_PATTERNS := $(DFT_DIR)/slice/msb_slice.patterns
DFT_TOP_PATTERNS   := $(DFT_DIR)/top/tungsten_msb.patterns

# $(call dft_models,OUT,NETLISTS,MODELS)
dft_models = python3 tests/scan/cell_models.py $(2) --platform $(PLATFORM_DIR) \
  --models sim/models/ICGx1_ASAP7_75t_L.sv $(3) --out $(1)

# $(call pattern_check,PATTERNS,NETLISTS,MODELS,WORK)
pattern_check = python3 scripts/dft/pattern_check.py $(1) --netlists $(2) \
  --models $(4)/cells.v sim/models/ICGx1_ASAP7_75t_L.sv $(3) --bench scripts/dft/pattern_check_tb.sv \
  --sim "$(DFT_SIM)" --work $(4) --count $(DFT_CHECK_COUNT)

fault-patterns-check:
	@mkdir -p $(DFT_DIR)/check_slice $(DFT_DIR)/check_top
	$(call dft_models,$(DFT_DIR)/check_slice/cells.v,$(DFT_SLICE_NETLIST),$(DFT_SLICE_BOXES))
	$(call dft_models,$(DFT_DIR)/check_top/cells.v,$(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST),$(DFT_TOP_BOXES))
	@status=0; \
	$(call pattern_check,$(DFT_SLICE_PATTERNS),$(DFT_SLICE_NETLIST),$(DFT_SLICE_BOXES),$(DFT_DIR)/check_slice) || status=1; \
	$(call pattern_check,$(DFT_TOP_PATTERNS),$(DFT_TOP_NETLIST) $(DFT_SLICE_NETLIST),$(DFT_TOP_BOXES),$(DFT_DIR)/check_top) || status=1; \
	exit $$status

# =============================================================================
# Bad inputs
# =============================================================================
# Each case must make its script fail with the message given, so that a
# case that breaks for another reason is caught. The pattern cases start
# from the slice's patterns, which fault-grade-slice writes.
DFT_CASE_DIR := $(DFT_DIR)/cases

# $(call dft_expect_failure,COMMAND,CASE,MESSAGE)
dft_expect_failure = if $(1) > $(DFT_CASE_DIR)/$(2).out 2>&1; then \
  echo "case $(2): the check passed a bad input"; exit 1; \
  elif ! grep -Eq '$(3)' $(DFT_CASE_DIR)/$(2).out; then \
  echo "case $(2): the check failed, but not with '$(3)'"; tail -5 $(DFT_CASE_DIR)/$(2).out; exit 1; \
  else echo "case $(2): failed as it must"; fi

# $(call case_grade,NETLIST,TOP,MAP_FLOPS,MAP_CHAINS,CASE)
case_grade = $(DFT_PYTHON) scripts/dft/fault_grade.py $(1) --top $(2) --platform $(PLATFORM_DIR) \
  --black-box fakeram_256x64 --black-box-models $(DFT_SLICE_BOXES) --clocks clk --tie scan_en=0 rst_n=1 \
  --chain-map $(3) --chain-list $(4) --engine $(DFT_ENGINE) --threads 1 --sat-minutes 1 \
  --work $(DFT_CASE_DIR)/$(5) --patterns $(DFT_CASE_DIR)/$(5)/out.patterns --report $(DFT_CASE_DIR)/$(5)/out.rpt

# $(call case_check,PATTERNS,NETLIST,CASE)
case_check = python3 scripts/dft/pattern_check.py $(1) --netlists $(2) \
  --models $(DFT_CASE_DIR)/cells.v sim/models/ICGx1_ASAP7_75t_L.sv $(DFT_SLICE_BOXES) \
  --bench scripts/dft/pattern_check_tb.sv --sim "$(DFT_SIM)" --work $(DFT_CASE_DIR)/$(3) --count 8 \
  --written-for $(DFT_SLICE_NETLIST)

dft-cases: $(DFT_PYTHON) $(DFT_ENGINE)
	@mkdir -p $(DFT_CASE_DIR)
	@test -f $(DFT_SLICE_PATTERNS) || { echo "FAIL: $(DFT_SLICE_PATTERNS) is missing, run fault-grade-slice"; exit 1; }
	$(call dft_models,$(DFT_CASE_DIR)/cells.v,$(DFT_SLICE_NETLIST),$(DFT_SLICE_BOXES))
	sed '2s/,[^,]*$$/,u_missing.entry_q/' $(DFT_SLICE_MAP)/scan_flops.csv > $(DFT_CASE_DIR)/missing_flop.csv
	awk '!done && /^unload / { for (i = 1; i <= length($$3); i++) if (substr($$3, i, 1) != "X") break; \
	  $$3 = substr($$3, 1, i - 1) (substr($$3, i, 1) == "0" ? "1" : "0") substr($$3, i + 1); done = 1 } \
	  { print }' $(DFT_SLICE_PATTERNS) > $(DFT_CASE_DIR)/flipped.patterns
	head -n 120 $(DFT_SLICE_PATTERNS) > $(DFT_CASE_DIR)/truncated.patterns
	python3 tests/scan/netlist_edit.py $(DFT_SLICE_NETLIST) --edit $(DFT_CASES)/stuck_pin.edit \
	  --out $(DFT_CASE_DIR)/stuck_pin.v
	@$(call dft_expect_failure,$(call case_grade,$(DFT_CASES)/no_liberty.v,no_liberty,$(DFT_CASES)/no_liberty_flops.csv,$(DFT_CASES)/no_liberty_chains.csv,no_liberty),no_liberty,cell NAND9x1_ASAP7_75t_L has no Liberty function)
	@$(call dft_expect_failure,$(call case_grade,$(DFT_SLICE_NETLIST),msb_slice,$(DFT_CASE_DIR)/missing_flop.csv,$(DFT_SLICE_MAP)/scan_chains.csv,missing_flop),missing_flop,flop u_missing.entry_q is not in the netlist)
	@$(call dft_expect_failure,$(DFT_ENGINE) $(DFT_CASES)/bad.model 1,bad_model,node 3 is not in order)
	@$(call dft_expect_failure,$(call case_check,$(DFT_CASE_DIR)/flipped.patterns,$(DFT_SLICE_NETLIST),flipped),flipped,FAIL: 1 unload bits differ)
	@$(call dft_expect_failure,$(call case_check,$(DFT_CASE_DIR)/truncated.patterns,$(DFT_SLICE_NETLIST),truncated),truncated,the file ends before)
	@$(call dft_expect_failure,$(call case_check,$(DFT_SLICE_PATTERNS),$(DFT_CASE_DIR)/stuck_pin.v,stuck_pin),stuck_pin,FAIL: [1-9][0-9]* (unload|output) bits differ)
