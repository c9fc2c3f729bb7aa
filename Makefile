# -----------------------------------------------------------------------------
# Makefile : build, check and sign off Tungsten-MSB
# -----------------------------------------------------------------------------
# Run from the repository root. build/ holds everything that is made.

include flow/flow.mk

# Sources that keep their content keep their date (scripts/restamp.py), so
# that a stage is redone only when the content of its inputs changes
RESTAMP := $(shell python3 scripts/restamp.py $(BUILD)/.content)
-include flow/top.mk
include tests/own.mk
include tests/mutants.mk
-include tests/flat.mk
-include tests/analysis.mk
-include tests/depth.mk
-include tests/dft.mk

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= $(shell nproc)
SIGNOFF_OUT    := $(BUILD)/signoff
# Extra arguments for the whole runs of make signoff, such as --record
SIGNOFF_ARGS   ?=

.DEFAULT_GOAL  := ci

# =============================================================================
# Models
# =============================================================================
# The Murphi models run outside CI, since they need the rumur package.
.PHONY: model model-study
model:
	bash model/run_models.sh
	$(MAKE) --no-print-directory model-study

model-study:
	for depth in 2 3 4 5 6; do python3 model/msb_model.py --depth $$depth --meshlets 40 || exit 1; done

# =============================================================================
# Function
# =============================================================================
.PHONY: bench bench-slice bench-top mutants latency
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/tungsten_msb.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top_bench

bench-slice:
	$(SIGNOFF) run signoff/msb_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice_bench

mutants: bench-top bench-slice

latency:
	$(SIM_FILELIST) tb/latency/latency.f

# =============================================================================
# Early constraint checks
# =============================================================================
.PHONY: early early-slice early-top
early: early-slice early-top

early-slice: $(SLICE_DIR)/5_detail_place.checked
	$(SIGNOFF) run signoff/msb_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_DIR)/5_detail_place.def --out $(SIGNOFF_OUT)/slice_early

early-top: $(TOP_SYNTH)/tungsten_msb.v
	$(SIGNOFF) run signoff/tungsten_msb.toml -j $(SIGNOFF_JOBS) --early $(TOP_SYNTH)/tungsten_msb.v --out $(SIGNOFF_OUT)/top_early

# =============================================================================
# Pin order
# =============================================================================
# The floorplans place their pins from the committed tables. Sign-off holds
# the tables to those written from the routed DEF, and the checks hold the
# routed pins to the tables.
PIN_TABLES     := $(BUILD)/pin_tables

$(SLICE_DIR)/1_floorplan.odb: flow/msb_slice/pins.tcl flow/msb_slice/pins.csv
$(TOP_DIR)/1_floorplan.odb: flow/tungsten_msb/pins.tcl flow/tungsten_msb/pins.csv

.PHONY: pin-tables check-pins-slice check-pins-top
pin-tables:
	python3 scripts/handoff/pin_table.py $(SLICE_DIR)/final.def --level msb_slice --out $(PIN_TABLES)/msb_slice/pins.csv
	python3 scripts/handoff/pin_table.py $(TOP_DIR)/final.def --level tungsten_msb --out $(PIN_TABLES)/tungsten_msb/pins.csv

check-pins-slice:
	python3 scripts/checks/pin_check.py $(SLICE_DIR)/final.def --table flow/msb_slice/pins.csv

check-pins-top:
	python3 scripts/checks/pin_check.py $(TOP_DIR)/final.def --table flow/tungsten_msb/pins.csv

# =============================================================================
# Hand-off package
# =============================================================================
# One folder a level, from the routed layouts, the slice views and the
# sign-off runs, none of which is rebuilt here. The package step fails,
# naming each missing file, until those exist.
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_WORK   := $(BUILD)/handoff_work
HANDOFF_RECORD := runs/handoff_manifest.txt
HANDOFF_CPUS   ?= 0-3

.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory top-views
	python3 scripts/handoff/package.py --build $(BUILD) --signoff $(SIGNOFF_OUT) \
	  --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --sta "taskset -c $(HANDOFF_CPUS) $(STA)" \
	  --timer "taskset -c $(HANDOFF_CPUS) $(OPENROAD) -no_init -no_splash -exit -threads 4" \
	  --layout "taskset -c $(HANDOFF_CPUS) $(PNR) -exit -no_init -no_splash -threads 4"
	python3 scripts/handoff/manifest.py $(HANDOFF_DIR) --out $(HANDOFF_DIR)/manifest.txt

# Each level's views against its routed layout, both timed with the
# sign-off's parasitics, and the reference registers of the package's
# stand-alone SDC against the sign-off's. The package runs the top's
# check itself. The fast view read at the slow corner must fail.
VIEW_CHECK_DIR := $(BUILD)/view_check
view_check = python3 scripts/handoff/view_check.py --top $(1) --macros $(2) --netlist $(FLOW_DIR)/$(1)/final.v \
  --spef $(SIGNOFF_OUT)/$(1)/parasitics/CORNER.spef --sdc constraints/$(1).func.sdc $(3) \
  --platform $(PLATFORM_DIR) --sta "taskset -c $(HANDOFF_CPUS) $(STA)" --work $(VIEW_CHECK_DIR)/$(4) \
  --report $(VIEW_CHECK_DIR)/$(4)/report.tsv

.PHONY: view-check-slice view-check-top view-check-case
view-check-slice:
	$(call view_check,msb_slice,fakeram_256x64,--views $(SLICE_SIGNOFF_VIEWS)/msb_slice_CORNER.lib \
	  --standalone $(HANDOFF_DIR)/msb_slice/msb_slice.func.sdc,msb_slice)

view-check-top: top-views
	$(call view_check,tungsten_msb,fakeram7_128x64,--views $(TOP_DIR)/views/tungsten_msb_CORNER.lib \
	  --block-view $(SLICE_SIGNOFF_VIEWS)/msb_slice_CORNER.lib --standalone $(HANDOFF_DIR)/tungsten_msb/tungsten_msb.func.sdc,tungsten_msb)

view-check-case: top-views
	@mkdir -p $(VIEW_CHECK_DIR)
	@if $(call view_check,tungsten_msb,fakeram7_128x64,--views $(TOP_DIR)/views/tungsten_msb_FF.lib \
	  --block-view $(SLICE_SIGNOFF_VIEWS)/msb_slice_CORNER.lib --corners SS,fast_as_slow) > $(VIEW_CHECK_DIR)/fast_as_slow.out 2>&1; then \
	  echo "case fast_as_slow: the view check passed the fast view at the slow corner"; exit 1; \
	elif ! grep -q "ps optimistic" $(VIEW_CHECK_DIR)/fast_as_slow.out; then \
	  echo "case fast_as_slow: the view check failed, but not on a slack"; tail -5 $(VIEW_CHECK_DIR)/fast_as_slow.out; exit 1; \
	else echo "case fast_as_slow: failed as it must"; fi

# The manifest of a new package, to be committed once its layouts are
# signed off
.PHONY: handoff-record
handoff-record:
	python3 scripts/handoff/manifest.py $(HANDOFF_DIR) --out $(HANDOFF_RECORD)

# Each case must make its check fail with the message given. The pin check
# reads the placed slice, whose pins are those of the routed one, the pin
# script the slice floorplan, and the package step an empty build.
HANDOFF_CASES  := $(HANDOFF_WORK)/cases

# $(call handoff_expect_failure,COMMAND,CASE,MESSAGE)
handoff_expect_failure = if $(1) > $(HANDOFF_CASES)/$(2).out 2>&1; then \
  echo "case $(2): the check passed a bad input"; exit 1; \
  elif ! grep -Fq '$(3)' $(HANDOFF_CASES)/$(2).out; then \
  echo "case $(2): the check failed, but not with '$(3)'"; tail -5 $(HANDOFF_CASES)/$(2).out; exit 1; \
  else echo "case $(2): failed as it must"; fi

.PHONY: handoff-cases
check-cases: handoff-cases
handoff-cases: $(SLICE_DIR)/5_detail_place.odb
	@mkdir -p $(HANDOFF_CASES)
	@$(call handoff_expect_failure,python3 scripts/checks/pin_check.py $(SLICE_DIR)/5_detail_place.def \
	  --table tests/cases/pins/swapped_pins.csv,swapped_pins,wr0_bank[1]: number 2 on the north edge)
	@for edit in pin_on_strap order_mismatch; do \
	  sed -f tests/cases/pins/$$edit.sed flow/msb_slice/pins.csv > $(HANDOFF_CASES)/$$edit.csv || exit 1; \
	done
	@$(call handoff_expect_failure,PINS_TABLE=$(HANDOFF_CASES)/pin_on_strap.csv PINS_INPUT=$(SLICE_DIR)/1_floorplan.odb \
	  PINS_OUTPUT=$(HANDOFF_CASES)/pin_on_strap.odb $(PNR_RUN) flow/msb_slice/pins.tcl,pin_on_strap,FLW-0075)
	@$(call handoff_expect_failure,PINS_TABLE=$(HANDOFF_CASES)/order_mismatch.csv PINS_INPUT=$(SLICE_DIR)/1_floorplan.odb \
	  PINS_OUTPUT=$(HANDOFF_CASES)/order_mismatch.odb $(PNR_RUN) flow/msb_slice/pins.tcl,order_mismatch,FLW-0074)
	@$(call handoff_expect_failure,python3 scripts/handoff/manifest.py --compare runs/handoff_manifest.txt \
	  tests/cases/handoff/stale_manifest.txt,stale_manifest,manifest: msb_slice/msb_slice.def:)
	@$(call handoff_expect_failure,python3 scripts/handoff/standalone_sdc.py --compare \
	  tests/cases/handoff/resolved.sdc tests/cases/handoff/unpropagated.sdc,unpropagated,resolved.sdc:8: set_propagated_clock)
	@$(call handoff_expect_failure,python3 scripts/handoff/standalone_sdc.py tests/cases/handoff/second_source.sdc \
	  --resolved tests/cases/handoff/resolved.sdc --out $(HANDOFF_CASES)/second_source.sdc,second_source,reads outside the file)
	@$(call handoff_expect_failure,python3 scripts/handoff/run_current.py tests/cases/handoff/stale_run.json \
	  constraints/msb_slice.func.sdc,stale_run,constraints/msb_slice.func.sdc has changed since the run)
	@$(call handoff_expect_failure,python3 scripts/handoff/run_current.py tests/cases/handoff/partial_run.json \
	  constraints/msb_slice.func.sdc,partial_run,verdict is PARTIAL, not PASS)
	@$(call handoff_expect_failure,python3 scripts/handoff/package.py --build $(HANDOFF_CASES)/empty \
	  --signoff $(HANDOFF_CASES)/empty --out $(HANDOFF_CASES)/empty/handoff --work $(HANDOFF_CASES)/empty/work \
	  --timer false --layout false --sta false,missing_inputs,inputs are missing)

# =============================================================================
# Sign-off
# =============================================================================
# Every level from a clean checkout to GDS, then the sign-off command on each
# level, the slice first and the top with the views written from the
# slice's sign-off parasitics, then the project's own checks. The committed feed
# points must be those of the layout just built. The hand-off package takes
# the sign-off runs' parasitics and reports, so it is made last, and its
# manifest must equal the committed one. Every step runs, and the target
# fails at the end if one did.
OWN_CHECKS     := scan-shift-slice scan-shift-top reset-x idle-power flat-timing vt-mix latency check-shape
PIN_CHECKS     := check-pins-slice check-pins-top

.PHONY: signoff
signoff: slice-gds top-gds $(TOP_SOURCES)
	@status=0; \
	python3 scripts/power_config.py $(TOP_SOURCES) signoff/tungsten_msb.toml --check || status=1; \
	$(MAKE) --no-print-directory pin-tables || status=1; \
	$(SIGNOFF) run signoff/msb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory slice-signoff-views || status=1; \
	$(SIGNOFF) run signoff/tungsten_msb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS) $(PIN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory handoff || { echo "hand-off package failed"; status=1; }; \
	python3 scripts/handoff/manifest.py --compare $(HANDOFF_RECORD) $(HANDOFF_DIR)/manifest.txt || status=1; \
	exit $$status

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: ci
ci:
	bash tests/ci.sh
