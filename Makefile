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
-include tests/flat.mk
-include tests/depth.mk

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
# Hand-off views
# =============================================================================
HANDOFF_DIR    := $(BUILD)/handoff

.PHONY: handoff
handoff: slice-gds top-gds
	@mkdir -p $(HANDOFF_DIR)/msb_slice $(HANDOFF_DIR)/tungsten_msb
	cp $(SLICE_DIR)/final.gds $(SLICE_DIR)/final.v $(SLICE_DIR)/views/* $(HANDOFF_DIR)/msb_slice/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/views/* $(HANDOFF_DIR)/tungsten_msb/
	cp constraints/*.sdc $(HANDOFF_DIR)/tungsten_msb/

# =============================================================================
# Sign-off
# =============================================================================
# Every level from a clean checkout to GDS, then the sign-off command on each
# level, the slice first, then the project's own checks. The committed feed
# points must be those of the layout just built. Every step runs, and the
# target fails at the end if one did.
OWN_CHECKS     := scan-shift-slice scan-shift-top reset-x idle-power flat-timing latency check-shape

.PHONY: signoff
signoff: handoff $(TOP_SOURCES)
	@status=0; \
	python3 scripts/power_config.py $(TOP_SOURCES) signoff/tungsten_msb.toml --check || status=1; \
	$(SIGNOFF) run signoff/msb_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF) run signoff/tungsten_msb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	exit $$status

# =============================================================================
# Continuous integration
# =============================================================================
.PHONY: ci
ci:
	bash tests/ci.sh
