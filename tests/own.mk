# -----------------------------------------------------------------------------
# own.mk : scan shift, reset and idle power checks
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk and flow/top.mk, and run
# from the repository root. Every target reruns its check in full.

OWN_DIR   := $(BUILD)/own
OWN_CASES := tests/cases/own
OWN_CPUS  ?= 0-3

# The simulator sizes its thread pool from the CPUs that it may use, so the
# CPU list is what holds every run to four threads.
OWN_SIM    = taskset -c $(OWN_CPUS) $(SIM_FILELIST)
# Power reads the slice netlist under the top, whose instances take their
# own parasitics by path, which the layout tool's flat database refuses
OWN_TIMER  = taskset -c $(OWN_CPUS) $(STA) -no_init -no_splash -exit -threads 2

OWN_MODELS       := sim/models/ICGx1_ASAP7_75t_L.sv sim/models/fakeram_256x64.sv sim/models/fakeram7_128x64.sv
OWN_SLICE_MODELS := sim/models/ICGx1_ASAP7_75t_L.sv sim/models/fakeram_256x64.sv

# Cell models for one or more netlists: $(call cell_models,OUT,NETLISTS)
cell_models = python3 tests/scan/cell_models.py $(2) --platform $(PLATFORM_DIR) --models $(OWN_MODELS) --out $(1)

.PHONY: scan-shift-slice scan-shift-top reset-x idle-power vt-mix own-cases

# =============================================================================
# Scan shift
# =============================================================================
# The latest netlist is taken unless one is named. The top's netlist holds
# the slices as instances, so the slice netlist comes with it.
SLICE_SCAN_NETLIST ?= $(firstword $(wildcard $(SLICE_DIR)/final.v) $(SLICE_DIR)/5_detail_place.v)
TOP_SCAN_NETLIST   ?= $(firstword $(wildcard $(TOP_DIR)/final.v) $(TOP_DIR)/6_detail_place.v)
TOP_SCAN_BLOCK     ?= $(SLICE_SCAN_NETLIST)

# $(call scan_shift,NETLISTS,TOP,CLOCKS,RESETS,CHAINS,MODELS,WORK)
scan_shift = python3 tests/scan/scan_shift.py $(1) --top $(2) --clocks $(3) --hold-high $(4) \
  --chains $(5) --models $(7)/cells.v $(6) --bench tests/scan/scan_shift_tb.sv \
  --sim "$(OWN_SIM)" --work $(7)

scan-shift-slice:
	@mkdir -p $(OWN_DIR)/scan_slice
	$(call cell_models,$(OWN_DIR)/scan_slice/cells.v,$(SLICE_SCAN_NETLIST))
	$(call scan_shift,$(SLICE_SCAN_NETLIST),msb_slice,clk,rst_n,6,$(OWN_SLICE_MODELS),$(OWN_DIR)/scan_slice)

scan-shift-top:
	@mkdir -p $(OWN_DIR)/scan_top
	$(call cell_models,$(OWN_DIR)/scan_top/cells.v,$(TOP_SCAN_NETLIST) $(TOP_SCAN_BLOCK))
	$(call scan_shift,$(TOP_SCAN_NETLIST) $(TOP_SCAN_BLOCK),tungsten_msb,clk pclk,rst_n presetn,37,$(OWN_MODELS),$(OWN_DIR)/scan_top)

# =============================================================================
# Four-state reset
# =============================================================================
RESET_DIR         := $(OWN_DIR)/reset
RESET_SLICE_RTL    = $(OWN_MODELS) $(PACKAGE) $(COMMON_RTL) $(SLICE_RTL)
RESET_TOP_RTL      = $(RESET_SLICE_RTL) $(TOP_RTL)
RESET_SLICE_GATES  = $(RESET_DIR)/cells.v $(OWN_SLICE_MODELS) $(SLICE_SYNTH)/msb_slice.v
RESET_TOP_GATES    = $(RESET_DIR)/cells.v $(OWN_MODELS) $(SLICE_SYNTH)/msb_slice.v $(TOP_SYNTH)/tungsten_msb.v
RESET_SCENARIOS   := both clk_first pclk_first

# $(call reset_check,BENCH,SOURCES,SCENARIOS,WORK,LABEL)
reset_check = python3 tests/reset/reset_check.py --sim "$(OWN_SIM)" --bench $(1) --sources $(2) \
  --scenarios $(3) --work $(4) --label "$(5)"

# The netlists are read as they stand, with no synthesis started from
# here. Every view runs, and the target fails at the end if one did.
reset-x:
	@mkdir -p $(RESET_DIR)
	$(call cell_models,$(RESET_DIR)/cells.v,$(SLICE_SYNTH)/msb_slice.v $(TOP_SYNTH)/tungsten_msb.v)
	@status=0; \
	$(call reset_check,tests/reset/msb_slice_reset_tb.sv,$(RESET_SLICE_RTL),reset,$(RESET_DIR)/slice_rtl,slice rtl) || status=1; \
	$(call reset_check,tests/reset/msb_slice_reset_tb.sv,$(RESET_SLICE_GATES),reset,$(RESET_DIR)/slice_gates,slice netlist) || status=1; \
	$(call reset_check,tests/reset/tungsten_msb_reset_tb.sv,$(RESET_TOP_RTL),$(RESET_SCENARIOS),$(RESET_DIR)/top_rtl,top rtl) || status=1; \
	$(call reset_check,tests/reset/tungsten_msb_reset_tb.sv,$(RESET_TOP_GATES),$(RESET_SCENARIOS),$(RESET_DIR)/top_gates,top netlist) || status=1; \
	exit $$status

# =============================================================================
# Idle power
# =============================================================================
# Gate-level runs of the testbench's idle test give one dump a window. The
# routed netlists with their clock trees and parasitics are used once they
# exist, and the synthesized ones, without parasitics, before.
POWER_DIR           := $(OWN_DIR)/power
POWER_ROUTED        := $(and $(wildcard $(TOP_DIR)/final.v),$(wildcard $(SLICE_DIR)/final.v))
POWER_NETLIST       ?= $(if $(POWER_ROUTED),$(TOP_DIR)/final.v,$(TOP_SYNTH)/tungsten_msb.v)
POWER_BLOCK_NETLIST ?= $(if $(POWER_ROUTED),$(SLICE_DIR)/final.v,$(SLICE_SYNTH)/msb_slice.v)
POWER_SDC           ?= constraints/tungsten_msb.func.sdc
POWER_SPEF          ?= $(if $(POWER_ROUTED),$(TOP_DIR)/views/tungsten_msb_slow.spef)
POWER_BLOCK_SPEF    ?= $(if $(POWER_ROUTED),$(SLICE_DIR)/views/msb_slice_slow.spef)
POWER_LIMIT         ?= 0.15
POWER_BENCH_FILES    = $(shell grep '^tb/' tb/bench.f)

idle-power:
	@mkdir -p $(POWER_DIR)
	$(call cell_models,$(POWER_DIR)/cells.v,$(POWER_NETLIST) $(POWER_BLOCK_NETLIST))
	python3 tests/power/power_activity.py --sim "$(OWN_SIM)" \
	  --sources $(POWER_DIR)/cells.v $(OWN_MODELS) $(PACKAGE) $(POWER_BLOCK_NETLIST) $(POWER_NETLIST) $(POWER_BENCH_FILES) \
	  --wrapper tests/power/tungsten_msb_power_tb.sv --work $(POWER_DIR)
	python3 tests/power/idle_power.py --openroad "$(OWN_TIMER)" --platform $(PLATFORM_DIR) \
	  --netlists $(POWER_NETLIST) $(POWER_BLOCK_NETLIST) --top tungsten_msb --sdc $(POWER_SDC) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) $(if $(POWER_BLOCK_SPEF),--block-spef $(POWER_BLOCK_SPEF)) \
	  --load-activity $(POWER_DIR)/load.vcd --idle-activity $(POWER_DIR)/idle.vcd \
	  --log $(POWER_DIR)/bench.log --limit $(POWER_LIMIT) --work $(POWER_DIR)

# =============================================================================
# Vt mix
# =============================================================================
# The routed netlists of the top and the slice, and the whole block with
# every copy of the slice
VT_TOP_NETLIST   ?= $(TOP_DIR)/final.v
VT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v

vt-mix:
	@mkdir -p $(OWN_DIR)
	python3 scripts/checks/vt_mix.py --top $(VT_TOP_NETLIST) --block $(VT_SLICE_NETLIST) \
	  --platform $(PLATFORM_DIR) --report $(OWN_DIR)/vt_mix.rpt

# =============================================================================
# Bad inputs
# =============================================================================
# Each case is prepared first, and must then make its check fail with the
# message given, so that a case that breaks for another reason is caught.
OWN_CASE_DIR := $(OWN_DIR)/cases

# $(call own_expect_failure,COMMAND,CASE,MESSAGE)
own_expect_failure = if $(1) > $(OWN_CASE_DIR)/$(2).out 2>&1; then \
  echo "case $(2): the check passed a bad input"; exit 1; \
  elif ! grep -Eq '$(3)' $(OWN_CASE_DIR)/$(2).out; then \
  echo "case $(2): the check failed, but not with '$(3)'"; tail -5 $(OWN_CASE_DIR)/$(2).out; exit 1; \
  else echo "case $(2): failed as it must"; fi

# $(call patched_sources,CASE,FILE,SOURCES)
patched_sources = $(patsubst $(2),$(OWN_CASE_DIR)/$(1)/$(notdir $(2)),$(3))

case_scan  = $(call scan_shift,$(OWN_CASE_DIR)/$(1).v,msb_slice,clk,rst_n,6,$(OWN_SLICE_MODELS),$(OWN_CASE_DIR)/$(1))
case_slice = $(call reset_check,tests/reset/msb_slice_reset_tb.sv,$(call patched_sources,$(1),$(2),$(RESET_SLICE_RTL)),reset,$(OWN_CASE_DIR)/$(1),slice rtl)
case_top   = $(call reset_check,tests/reset/tungsten_msb_reset_tb.sv,$(call patched_sources,$(1),$(2),$(RESET_TOP_RTL)),$(RESET_SCENARIOS),$(OWN_CASE_DIR)/$(1),top rtl)
case_power = python3 tests/power/idle_power.py --work $(OWN_CASE_DIR)/$(1) --load-report $(OWN_CASES)/power_load.rpt --idle-report $(OWN_CASES)/$(1).rpt

# $(call patch_case,CASE,FILE)
patch_case = mkdir -p $(OWN_CASE_DIR)/$(1) && \
  patch --quiet --fuzz=0 -o - $(2) $(OWN_CASES)/$(1).patch > $(OWN_CASE_DIR)/$(1)/$(notdir $(2))

own-cases:
	@mkdir -p $(OWN_CASE_DIR)
	$(call cell_models,$(OWN_CASE_DIR)/cells.v,$(SLICE_SCAN_NETLIST))
	@for case in scan_si_tied scan_se_low scan_gate_closed; do \
	  mkdir -p $(OWN_CASE_DIR)/$$case && cp $(OWN_CASE_DIR)/cells.v $(OWN_CASE_DIR)/$$case/cells.v && \
	  python3 tests/scan/netlist_edit.py $(SLICE_SCAN_NETLIST) --edit $(OWN_CASES)/$$case.edit \
	    --out $(OWN_CASE_DIR)/$$case.v || exit 1; \
	done
	@$(call own_expect_failure,$(call case_scan,scan_si_tied),scan_si_tied,chain [0-9]+ breaks)
	@$(call own_expect_failure,$(call case_scan,scan_se_low),scan_se_low,chain [0-9]+: [1-9][0-9]* wrong)
	@$(call own_expect_failure,$(call case_scan,scan_gate_closed),scan_gate_closed,[^0-9][1-9][0-9]* unknown late)
	$(call patch_case,reset_slice_head_request,rtl/slice/msb_slice_input.sv)
	@$(call own_expect_failure,$(call case_slice,reset_slice_head_request,rtl/slice/msb_slice_input.sv),reset_slice_head_request,RESET FAIL .* wrN_credit = x+ after reset)
	$(call patch_case,reset_top_pa_first,rtl/top/msb_output_stage.sv)
	@$(call own_expect_failure,$(call case_top,reset_top_pa_first,rtl/top/msb_output_stage.sv),reset_top_pa_first,RESET FAIL .* pa_first = x)
	@$(call own_expect_failure,$(call case_power,power_idle_busy),power_idle_busy,idle cell power is .* above 15.0%)
	@$(call own_expect_failure,python3 scripts/checks/vt_mix.py --top $(OWN_CASES)/slvt_heavy.v --block $(OWN_CASES)/slvt_heavy.v --platform $(PLATFORM_DIR),slvt_heavy,whole block: SLVT share .* above 32%)
