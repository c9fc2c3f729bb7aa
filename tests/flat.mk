# -----------------------------------------------------------------------------
# flat.mk : flat timing of the top with its slices
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk and flow/top.mk, and run
# from the repository root. Both targets rerun in full.

STA                ?= sta
FLAT_DIR           := $(BUILD)/flat
FLAT_CASES         := tests/cases/flat
FLAT_THREADS       ?= 4

# The routed top is taken once it exists, else the placed one
FLAT_STAGE         ?= $(if $(wildcard $(TOP_DIR)/final.v),final,placed)
FLAT_NETLIST        = $(if $(filter final,$(FLAT_STAGE)),$(TOP_DIR)/final.v,$(TOP_DIR)/6_detail_place.v)
# The routed levels are read with the parasitics that their own sign-off
# runs extracted, at SS and FF; the placed top with the flow's extraction
# of the routed slice
FLAT_RUNS          ?= $(BUILD)/signoff
FLAT_TOP_SPEF      ?= $(FLAT_RUNS)/tungsten_msb/parasitics/SS.spef $(FLAT_RUNS)/tungsten_msb/parasitics/FF.spef
FLAT_SLICE_NETLIST ?= $(SLICE_DIR)/final.v
FLAT_SLICE_SPEF    ?= $(if $(filter final,$(FLAT_STAGE)), \
                        $(FLAT_RUNS)/msb_slice/parasitics/SS.spef $(FLAT_RUNS)/msb_slice/parasitics/FF.spef, \
                        $(SLICE_DIR)/views/msb_slice_slow.spef $(SLICE_DIR)/views/msb_slice_fast.spef)
FLAT_FUNC_SDC      := constraints/tungsten_msb.func.sdc
FLAT_SHIFT_SDC     := constraints/tungsten_msb.shift.sdc
FLAT_SIGNOFF       ?= $(BUILD)/signoff/msb_slice/report.json
# Port budgets count from the reference pins of the top's own sign-off
FLAT_REFERENCE     ?= $(BUILD)/signoff/tungsten_msb/timing

# $(call flat_run,WORK,TOP_NETLIST,SLICE_SPEF,MODES,CORNERS[,REFERENCE])
flat_run = python3 tests/flat/flat_timing.py --work $(1) --stage $(FLAT_STAGE) \
  --reference $(foreach mode,func shift,$(mode)=$(if $(6),$(6),$(FLAT_REFERENCE))/$(mode)) \
  --platform $(PLATFORM_DIR) --views $(SLICE_VIEWS) --instances u_slice0 u_slice1 u_slice2 u_slice3 \
  --top-final $(2) --top-placed $(2) --top-def $(TOP_DIR)/6_detail_place.def --top-spef $(FLAT_TOP_SPEF) \
  --block-netlist $(FLAT_SLICE_NETLIST) --block-spef $(3) \
  --macros fakeram7_128x64 --block-macros fakeram_256x64 --sdc $(4) --corners $(5) \
  --top-figures $(TOP_DIR)/6_detail_place.figures $(TOP_DIR)/final.figures \
  --block-figures $(SLICE_DIR)/final.figures --block-signoff $(FLAT_SIGNOFF) \
  --release shift=scan_en --sta "$(STA)" --openroad "$(OPENROAD)" --threads $(FLAT_THREADS)

.PHONY: flat-timing flat-cases

# =============================================================================
# Flat timing
# =============================================================================
flat-timing:
	@mkdir -p $(FLAT_DIR)/timing
	$(call flat_run,$(FLAT_DIR)/timing,$(FLAT_NETLIST),$(FLAT_SLICE_SPEF),func=$(FLAT_FUNC_SDC) shift=$(FLAT_SHIFT_SDC),SS FF)

# =============================================================================
# Bad inputs
# =============================================================================
# Each case must fail, and for its own reason, on one mode and corner. The
# period case runs at FF, where the layout itself meets setup.
FLAT_CASE_DIR := $(FLAT_DIR)/cases

# $(call flat_expect,CASE,REASON,COMMAND)
flat_expect = if $(3) > $(FLAT_CASE_DIR)/$(1).out 2>&1; then \
    echo "case $(1): the check passed a bad input"; exit 1; \
  elif grep -q "$(2)" $(FLAT_CASE_DIR)/$(1).out; then \
    echo "case $(1): failed as it must"; \
  else \
    echo "case $(1): failed for another reason, see $(FLAT_CASE_DIR)/$(1).out"; exit 1; \
  fi

flat-cases:
	@mkdir -p $(FLAT_CASE_DIR)
	@sed -f $(FLAT_CASES)/tighter_period.sed $(FLAT_FUNC_SDC) > $(FLAT_CASE_DIR)/tighter_period.sdc
	@$(call flat_expect,tighter_period,func_FF: setup slack -,$(call flat_run,$(FLAT_CASE_DIR)/tighter_period, \
	  $(FLAT_NETLIST),$(FLAT_SLICE_SPEF),func=$(FLAT_CASE_DIR)/tighter_period.sdc,FF))

	@sed -f $(FLAT_CASES)/missing_slice.sed $(FLAT_NETLIST) > $(FLAT_CASE_DIR)/missing_slice.v
	@$(call flat_expect,missing_slice,instance u_slice3 is not in the top netlist,$(call flat_run, \
	  $(FLAT_CASE_DIR)/missing_slice,$(FLAT_CASE_DIR)/missing_slice.v,$(FLAT_SLICE_SPEF),func=$(FLAT_FUNC_SDC),SS))

	@awk -f $(FLAT_CASES)/dropped_parasitics.awk $(lastword $(FLAT_SLICE_SPEF)) > $(FLAT_CASE_DIR)/dropped_parasitics.spef
	@$(call flat_expect,dropped_parasitics,drivers without parasitics,$(call flat_run, \
	  $(FLAT_CASE_DIR)/dropped_parasitics,$(FLAT_NETLIST),$(FLAT_CASE_DIR)/dropped_parasitics.spef \
	  $(FLAT_CASE_DIR)/dropped_parasitics.spef,shift=$(FLAT_SHIFT_SDC),FF))

	@sed -f $(FLAT_CASES)/foreign_pin.sed $(firstword $(FLAT_SLICE_SPEF)) > $(FLAT_CASE_DIR)/foreign_pin.spef
	@$(call flat_expect,foreign_pin,:Z not found,$(call flat_run,$(FLAT_CASE_DIR)/foreign_pin,$(FLAT_NETLIST), \
	  $(FLAT_CASE_DIR)/foreign_pin.spef $(FLAT_CASE_DIR)/foreign_pin.spef,func=$(FLAT_FUNC_SDC),SS))

	@$(call flat_expect,missing_reference,missing input: $(FLAT_CASE_DIR)/absent/func/SS,$(call flat_run, \
	  $(FLAT_CASE_DIR)/missing_reference,$(FLAT_NETLIST),$(FLAT_SLICE_SPEF),func=$(FLAT_FUNC_SDC),SS,$(FLAT_CASE_DIR)/absent))

	@$(call flat_expect,missing_spef,missing input,$(call flat_run,$(FLAT_CASE_DIR)/missing_spef,$(FLAT_NETLIST), \
	  $(FLAT_CASE_DIR)/absent.spef $(FLAT_CASE_DIR)/absent.spef,func=$(FLAT_FUNC_SDC),SS))
