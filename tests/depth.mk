# -----------------------------------------------------------------------------
# depth.mk : meshlet rate of the RTL at each write queue depth
# -----------------------------------------------------------------------------
# Included by the top Makefile after flow/flow.mk, and run from the
# repository root.

DEPTH_DIR       := $(BUILD)/depth
DEPTH_VALUES    ?= 2 3 4 5 6
DEPTH_CPUS      ?= 0-3
VERILATOR       ?= verilator

.PHONY: depth-rate depth-rate-cases

# =============================================================================
# Bench per depth
# =============================================================================
# Every depth builds the testbench from its own copy of the package, with
# the one value changed. The committed package is never touched.
DEPTH_SOURCES   := $(filter-out $(PACKAGE),$(shell sed -n '/\.sv$$/p' tb/bench.f))

$(DEPTH_DIR)/depth%/msb_pkg.sv: $(PACKAGE)
	@mkdir -p $(@D)
	sed -E 's/(WRITE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$*/' $< > $@
	grep -Eq 'WRITE_QUEUE_DEPTH[[:space:]]*=[[:space:]]*$*;' $@ || { rm -f $@; exit 1; }

# Options as in the sign-off bench, with the RTL assertions switched on
DEPTH_VERILATE   = taskset -c $(DEPTH_CPUS) $(VERILATOR) --cc --main --exe --timing --assert \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  --top-module tungsten_msb_tb --prefix Vbench -o bench
DEPTH_COMPILE    = MAKEFLAGS= taskset -c $(DEPTH_CPUS) make -s -f Vbench.mk -j 4 \
  OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=

# Warnings do not stop Verilator, and depth 1 builds with nothing but
# SELRANGE warnings on the queue pointers, so any warning stops the target.
# A bench is kept only when Verilator read the copy and not the committed
# package, and every bank queue it built has the asked number of entries.
DEPTH_QUEUES     = grep -hoE 'VlWide<4>/\*127:0\*/, [0-9]+> __PVT__[A-Za-z0-9_]*u_queue__DOT__entry_data;' \
  $(@D)/obj/*.h | sed -E 's/.*, ([0-9]+)>.*/\1/' | sort -u

$(DEPTH_DIR)/depth%/bench: $(DEPTH_DIR)/depth%/msb_pkg.sv tb/bench.f $(DEPTH_SOURCES) tests/depth.mk
	rm -rf $(@D)/obj $@
	sed 's|^$(PACKAGE)$$|$<|' tb/bench.f > $(@D)/bench.f
	grep -qx '$<' $(@D)/bench.f
	$(DEPTH_VERILATE) --Mdir $(@D)/obj -f $(@D)/bench.f > $(@D)/verilate.log 2>&1 \
	  || { tail -n 20 $(@D)/verilate.log; exit 1; }
	@if grep -q '^%' $(@D)/verilate.log; then \
	  echo "depth $*: Verilator warned, see $(@D)/verilate.log"; grep -m 3 '^%' $(@D)/verilate.log; exit 1; \
	fi
	$(DEPTH_COMPILE) -C $(@D)/obj > $(@D)/compile.log 2>&1 || { tail -n 20 $(@D)/compile.log; exit 1; }
	grep -qw '$<' $(@D)/obj/Vbench__ver.d
	! grep -qw '$(PACKAGE)' $(@D)/obj/Vbench__ver.d
	test "$$($(DEPTH_QUEUES))" = $*
	cp $(@D)/obj/bench $@

.PRECIOUS: $(DEPTH_DIR)/depth%/msb_pkg.sv

# =============================================================================
# Rate table
# =============================================================================
# A run that fails only on its own limit still gives a figure, which is kept
# with the verdict. Any other failure, a crash, a time-out or a missing
# figure stops the target.
DEPTH_OUT       ?= $(DEPTH_DIR)/rate
DEPTH_PLUSARGS  ?= +test=workload
DEPTH_PERIOD    ?= 0.952
DEPTH_LIMIT     := 210
DEPTH_TIMEOUT   ?= 120
DEPTH_MESHLETS  ?= 40

depth-rate: $(foreach depth,$(DEPTH_VALUES),$(DEPTH_DIR)/depth$(depth)/bench)
	@mkdir -p $(DEPTH_OUT)
	@rm -f $(DEPTH_OUT)/depth_rate.txt
	@printf '%-6s %-15s %-12s %s\n' depth rtl_cycles bench model_cycles > $(DEPTH_OUT)/table.part
	@for depth in $(DEPTH_VALUES); do \
	  log=$(DEPTH_OUT)/rtl_depth$$depth.log; \
	  timeout $(DEPTH_TIMEOUT) prlimit --core=0 taskset -c $(DEPTH_CPUS) $(DEPTH_DIR)/depth$$depth/bench \
	    +verilator+seed+1 $(DEPTH_PLUSARGS) +period_ns=$(DEPTH_PERIOD) > $$log 2>&1; \
	  code=$$?; \
	  figure=$$(sed -n 's/^FIGURE meshlet_cycles \([0-9][0-9]*\)$$/\1/p' $$log); \
	  if [ "$$(grep -c '^FIGURE meshlet_cycles' $$log)" != 1 ] || [ -z "$$figure" ]; then \
	    echo "depth $$depth: no meshlet_cycles figure from the bench (exit code $$code), see $$log"; exit 1; \
	  fi; \
	  if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; \
	  elif [ $$code -ne 0 ] && [ "$$(grep -c 'BENCH FAIL' $$log)" = 2 ] \
	       && grep -qx "BENCH FAIL: 1 errors, first: meshlet_cycles $$figure is above $(DEPTH_LIMIT)" $$log; then \
	    verdict="above $(DEPTH_LIMIT)"; \
	  else \
	    echo "depth $$depth: the bench failed or crashed (exit code $$code), see $$log"; exit 1; \
	  fi; \
	  model_log=$(DEPTH_OUT)/model_depth$$depth.log; \
	  timeout $(DEPTH_TIMEOUT) python3 model/msb_model.py --depth $$depth --meshlets $(DEPTH_MESHLETS) > $$model_log 2>&1 \
	    || { echo "depth $$depth: the reference model failed, see $$model_log"; exit 1; }; \
	  model=$$(sed -n 's/^FIGURE meshlet_cycles \([0-9][0-9.]*\)$$/\1/p' $$model_log); \
	  [ -n "$$model" ] || { echo "depth $$depth: no meshlet_cycles figure from the model, see $$model_log"; exit 1; }; \
	  printf '%-6s %-15s %-12s %s\n' $$depth $$figure "$$verdict" $$model >> $(DEPTH_OUT)/table.part; \
	done
	@mv $(DEPTH_OUT)/table.part $(DEPTH_OUT)/depth_rate.txt
	@cat $(DEPTH_OUT)/depth_rate.txt

# =============================================================================
# Bad inputs
# =============================================================================
# Each case must stop the target with its own message. Depth 1 is below what
# the queue's pointer rotation can take, and the bound run prints no rate.
DEPTH_CASE_DIR  := $(DEPTH_DIR)/cases

# $(call depth_expect,CASE,MESSAGE,ARGUMENTS)
depth_expect = if $(MAKE) --no-print-directory depth-rate DEPTH_OUT=$(DEPTH_CASE_DIR)/$(1) $(3) \
    > $(DEPTH_CASE_DIR)/$(1).out 2>&1; then \
    echo "case $(1): the target passed a bad input"; exit 1; \
  elif ! grep -Eq '$(2)' $(DEPTH_CASE_DIR)/$(1).out; then \
    echo "case $(1): the target failed, but not with '$(2)'"; tail -n 5 $(DEPTH_CASE_DIR)/$(1).out; exit 1; \
  else echo "case $(1): failed as it must"; fi

depth-rate-cases:
	@mkdir -p $(DEPTH_CASE_DIR)
	@$(call depth_expect,no_figure,depth 2: no meshlet_cycles figure from the bench,DEPTH_VALUES=2 DEPTH_PLUSARGS=+test=bound)
	@$(call depth_expect,depth_one,depth 1: Verilator warned,DEPTH_VALUES=1)
