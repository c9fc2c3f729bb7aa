# -----------------------------------------------------------------------------
# mutants.mk : internal bench, bad-input cases and proofs for the survivors
# -----------------------------------------------------------------------------
# Included by the top Makefile and run from the repository root. None of
# these targets is part of make ci.

MUTANT_DIR     := $(BUILD)/mutants
MUTANT_CASES   := tests/cases/mutants
FORMAL_CASES   := tests/cases/formal
MUTANT_CPUS    ?= 0-3

.PHONY: internal-bench internal-cases proofs proof-cases survivors

survivors: internal-bench internal-cases proofs proof-cases

# =============================================================================
# Internal bench
# =============================================================================
# The testbench with checkers bound into the clock gates and the slices. The
# sign-off bench may not reach inside the design, so these runs stand apart.
# The simulator's C++ is built without optimization, which takes a minute
# and a half instead of five, and the runs still take seconds.
INTERNAL_BUILD = taskset -c $(MUTANT_CPUS) verilator --binary --timing -Wno-fatal -j 4 \
  -CFLAGS -O0 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(call internal_bench,LIST,WORK,EXTRA)
internal_bench = python3 tests/mutants/internal_bench.py --build '$(INTERNAL_BUILD)' \
  --list $(1) --work $(2) $(3)

internal-bench:
	@mkdir -p $(MUTANT_DIR)
	$(call internal_bench,tb/internal/internal.f,$(MUTANT_DIR)/internal)

# =============================================================================
# Bad inputs of the bench checks
# =============================================================================
# Each patch brings back one surviving mutant's change, in every copy of its
# module. The run named must then fail with the message given, so that a
# case that breaks for another reason is caught. The arbiter's order is also
# run without the bound checkers, for the sign-off bench's own port check.
MUTANT_CASE_DIR := $(MUTANT_DIR)/cases

# A comma inside MESSAGE is written $(comma), since call splits on commas
comma := ,

# $(call mutant_expect_failure,COMMAND,CASE,MESSAGE)
mutant_expect_failure = if $(1) > $(MUTANT_CASE_DIR)/$(2).out 2>&1; then \
  echo "case $(2): the bench passed a bad input"; exit 1; \
  elif ! grep -Eq '$(3)' $(MUTANT_CASE_DIR)/$(2).out; then \
  echo "case $(2): the bench failed, but not with '$(3)'"; tail -8 $(MUTANT_CASE_DIR)/$(2).out; exit 1; \
  else echo "case $(2): failed as it must"; fi

# The RTL's own assertions are left out, as in the sign-off command's
# mutant runs, so that the bench's checks are what fails.
# $(call mutant_case,PATCH,LIST,RUN,WORK)
mutant_case = python3 tests/mutants/internal_bench.py --build '$(INTERNAL_BUILD) --no-assert' \
  --list $(2) --work $(MUTANT_CASE_DIR)/$(4) --patch $(MUTANT_CASES)/$(1).patch --runs '$(3)'

# A survivor that only an RTL assertion answers runs with the assertions
# $(call asserted_case,PATCH,LIST,RUN,WORK)
asserted_case = python3 tests/mutants/internal_bench.py --build '$(INTERNAL_BUILD)' \
  --list $(2) --work $(MUTANT_CASE_DIR)/$(4) --patch $(MUTANT_CASES)/$(1).patch --runs '$(3)'

internal-cases:
	@mkdir -p $(MUTANT_CASE_DIR)
	@$(call mutant_expect_failure,$(call mutant_case,gate_held_open,tb/internal/internal.f,+test=idle,gate_held_open),gate_held_open,clock gate .*u_bank[0-3]\.u_gate\.u_icg.* enabled [0-9]+ cycles after the ports fell quiet)
	@$(call mutant_expect_failure,$(call mutant_case,gate_reset_dropped,tb/internal/internal.f,+test=bound,gate_reset_dropped),gate_reset_dropped,clock gate .*u_bank[0-3]\.u_gate\.u_icg.* closed while its domain was in reset)
	@$(call mutant_expect_failure,$(call mutant_case,gate_reset_inverted,tb/internal/internal.f,+test=bound,gate_reset_inverted),gate_reset_inverted,clock gate .*u_bank[0-3]\.u_gate\.u_icg.* closed while its domain was in reset)
	@$(call mutant_expect_failure,$(call mutant_case,arbiter_gate_closed,tb/internal/internal.f,+test=bound,arbiter_gate_closed),arbiter_gate_closed,clock gate .*u_arbiter\.u_gate\.u_icg.* closed while its domain was in reset)
	@$(call mutant_expect_failure,$(call mutant_case,gate_test_enable,tb/internal/internal.f,+test=idle,gate_test_enable),gate_test_enable,clock gate .*u_icg.* pulsed [0-9]+ cycles after the ports fell quiet)
	@$(call mutant_expect_failure,$(call mutant_case,queue_full_inverted,tb/internal/internal.f,+test=workload,queue_full_inverted),queue_full_inverted,no grant to bank [0-3] with [0-5] of 6 entries in use)
	@$(call mutant_expect_failure,$(call mutant_case,queue_full_stuck,tb/internal/internal.f,+test=workload,queue_full_stuck),queue_full_stuck,no grant to bank [0-3] with [0-5] of 6 entries in use)
	@$(call mutant_expect_failure,$(call mutant_case,arbiter_fixed_order,tb/internal/internal.f,+test=slots,arbiter_fixed_order),arbiter_fixed_order,input [0-3] waited for 4 grants of bank [0-3] to other inputs)
	@$(call mutant_expect_failure,$(call mutant_case,arbiter_fixed_order,tb/bench.f,+test=slots,arbiter_fixed_order_ports),arbiter_fixed_order_ports,port [0-3] stalled [0-9]+ cycles in a row)
	@$(call mutant_expect_failure,$(call mutant_case,header_every_beat,tb/bench.f,+test=workload,header_every_beat),header_every_beat,beat [0-9]+ of tag [0-9]+ .* has header [0-9a-f]+$(comma) expected)
	@$(call mutant_expect_failure,$(call asserted_case,after_reset_window,tb/bench.f,+test=reset_clk,after_reset_window),after_reset_window,read served within four cycles of a clk reset answered valid)
	@$(call mutant_expect_failure,$(call mutant_case,valid_without_reset,tb/bench.f,+test=reset_clk,valid_without_reset),valid_without_reset,no pslverr$(comma) although rst_n fell [0-9.]+ ns after the access phase began)
	@$(call mutant_expect_failure,$(call mutant_case,clk_reset_unseen,tb/bench.f,+test=reset_clk,clk_reset_unseen),clk_reset_unseen,read of STATUS with rst_n low and clk stopped \(08\) completed without pslverr)
	@$(call mutant_expect_failure,$(call mutant_case,holding_every_edge,tb/bench.f,+test=reset_clk,holding_every_edge),holding_every_edge,(WRITE|MESHLET)_COUNT [0-9]+$(comma) model had)

# =============================================================================
# Proofs
# =============================================================================
# Each harness asserts, over every state reachable after a power-on reset,
# the property that makes one mutant change no output. Only PASS is a proof.
# A time-out, an error or an undecided engine fails the target. Two proofs
# assume what others prove: slot_owner takes the table read from
# release_table, and slot_base takes its premise from slot_owner, so a
# proof is only as good as the ones it rests on.
FORMAL_DIR    := $(MUTANT_DIR)/formal
FORMAL_PROOFS := release_retire release_busy release_table slot_owner slot_base
FORMAL_RUN     = taskset -c $(MUTANT_CPUS) timeout 3600 sby -f

# $(call run_proofs,PROOFS)
run_proofs = status=0; for proof in $(1); do \
  if $(FORMAL_RUN) -d $(FORMAL_DIR)/$$proof tests/formal/$$proof.sby > $(FORMAL_DIR)/$$proof.out 2>&1 \
     && grep -q 'DONE (PASS, rc=0)' $(FORMAL_DIR)/$$proof.out; then \
    echo "proof $$proof: PASS, $$(grep -o 'Elapsed clock time.*' $(FORMAL_DIR)/$$proof.out | tail -1)"; \
  else \
    echo "proof $$proof: not proved, see $(FORMAL_DIR)/$$proof.out"; status=1; \
  fi; \
done; exit $$status

proofs:
	@mkdir -p $(FORMAL_DIR)
	@$(call run_proofs,$(FORMAL_PROOFS))

# Each case patches one harness with a wrong property, which must fail with
# a counterexample to the assertion named.
FORMAL_CASE_DIR := $(FORMAL_DIR)/cases

# $(call proof_case,CASE,PROOF,ASSERTION)
proof_case = mkdir -p $(FORMAL_CASE_DIR)/$(1) && \
  patch --quiet --fuzz=0 -o - tests/formal/$(2).sv $(FORMAL_CASES)/$(1).patch > $(FORMAL_CASE_DIR)/$(1)/$(2).sv && \
  sed 's|^tests/formal/$(2).sv$$|$(FORMAL_CASE_DIR)/$(1)/$(2).sv|' tests/formal/$(2).sby > $(FORMAL_CASE_DIR)/$(1)/$(2).sby && \
  if $(FORMAL_RUN) -d $(FORMAL_CASE_DIR)/$(1)/run $(FORMAL_CASE_DIR)/$(1)/$(2).sby > $(FORMAL_CASE_DIR)/$(1).out 2>&1; then \
    echo "case $(1): the wrong property was proved"; exit 1; \
  elif ! grep -Eq 'DONE \(FAIL, rc=2\)' $(FORMAL_CASE_DIR)/$(1).out \
       || ! grep -Eq 'failed assertion $(2)_proof\.$(3) ' $(FORMAL_CASE_DIR)/$(1).out; then \
    echo "case $(1): no counterexample to $(3)"; tail -5 $(FORMAL_CASE_DIR)/$(1).out; exit 1; \
  else echo "case $(1): failed as it must"; fi

proof-cases:
	@mkdir -p $(FORMAL_CASE_DIR)
	@$(call proof_case,retire_wrong,release_retire,proof_retire)
	@$(call proof_case,busy_wrong,release_busy,proof_busy)
	@$(call proof_case,table_wrong,release_table,proof_table)
	@$(call proof_case,owner_wrong,slot_owner,proof_owner)
	@$(call proof_case,slot_base_wrong,slot_base,proof_base)
