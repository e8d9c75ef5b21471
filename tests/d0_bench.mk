# D0 bench, included by the top Makefile
# Directed cases of first-copy latency, table writes and core resets in
# mid-traffic, and the stray odd-bank writes of C0's mutant 12, on C0's RTL
# and on D0's, with the stray-write checks bound in. Each planted fault must
# make its case fail with its own message.

.PHONY: d0-bench d0-bench-c0 d0-bench-mutant12 d0-bench-faults

D0_BENCH_DIR := build/d0_bench
D0_BENCH_CASES := latency ordering reset stray
D0_BENCH_FILES := tests/d0_bench_pkg.sv tests/c0_stray_write_checks.sv tests/d0_stage_probes.sv tests/d0_bench_tb.sv
C0_BENCH_PERIOD = $(shell python3 -c 'print($(B0_PERIOD_PS) / 1000)')
D0_BENCH_PERIOD = $(shell python3 -c 'print($(D0_PERIOD_PS) / 1000)')
D0_BENCH_DEFINES := +define+D0_STAGES

# At most four simulator threads a run, one run at a time
d0-bench d0-bench-c0 d0-bench-mutant12 d0-bench-faults: CHECK_THREADS = 4

# $(call d0_bench,SOURCE_DIR,RTL_FILES,REVISION,PERIOD,DEFINES,CASE,LOG[,PLUSARGS])
d0_bench = $(call simulate,d0_bench_tb,1,$(5) $(2) $(1)/gated_models/*.sv $(1)/tb/decap_model_pkg.sv $(D0_BENCH_FILES),+case=$(6) \
  +revision=$(3) +period_ns=$(4) $(8)) > $(7) 2>&1

# Every case once, then the figures of all of them. A case that does not end
# in BENCH PASS fails the target, after the others have run.
# $(call d0_bench_cases,SOURCE_DIR,RTL_FILES,REVISION,PERIOD,DEFINES,LOG_DIR)
define d0_bench_cases
@mkdir -p $(6)
@failed=; \
for case in $(D0_BENCH_CASES); do \
  start=$$(date +%s); \
  if $(call d0_bench,$(1),$(2),$(3),$(4),$(5),$$case,$(6)/$$case.log) && grep -q 'BENCH PASS' $(6)/$$case.log; then \
    echo "PASS  $(3) $$case, $$(( $$(date +%s) - start )) s"; \
  else \
    echo "FAIL  $(3) $$case"; grep -m 5 'BENCH FAIL' $(6)/$$case.log; failed="$$failed $$case"; \
  fi; \
done; \
grep -h -E '^(LATENCY|ORDERING|RESET|STRAY|stray-write)' $(addprefix $(6)/,$(addsuffix .log,$(D0_BENCH_CASES))); \
[ -z "$$failed" ]
endef

d0-bench-c0: $(C0_DESIGN)
	$(call d0_bench_cases,$(C0_SRC_DIR),$(C0_RTL_FILES),C0,$(C0_BENCH_PERIOD),,$(D0_BENCH_DIR)/c0)

d0-bench: $(D0_DESIGN)
	$(call d0_bench_cases,$(D0_SRC_DIR),$(D0_RTL_FILES),D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),$(D0_BENCH_DIR)/d0)

# Mutant 12 of C0 (tests/faults/c0_stray_write.patch), the same with a marker
# in every stray write (c0_stray_write_marked.patch), and C0 itself, each
# through the patched bench's runs and the D0 bench's cases with the
# stray-write checks bound in. All of them must pass: no run reaches a row
# that a stray write has touched with a read whose bytes reach the egress.
MUTANT12_VARIANTS := c0 c0_stray_write c0_stray_write_marked
MUTANT12_DIR := $(D0_BENCH_DIR)/mutant12
LOCKED_BENCH_FILES = $(C0_SRC_DIR)/gated_models/*.sv $(C0_SRC_DIR)/tb/decap_model_pkg.sv $(C0_SRC_DIR)/tb/slider_decap_tb.sv \
  tests/c0_stray_write_checks.sv

d0-bench-mutant12: $(C0_DESIGN)
	@mkdir -p $(MUTANT12_DIR)
	for variant in $(filter-out c0,$(MUTANT12_VARIANTS)); do \
	  rm -rf $(MUTANT12_DIR)/$$variant && mkdir -p $(MUTANT12_DIR)/$$variant && cp -R $(C0_SRC_DIR)/rtl $(MUTANT12_DIR)/$$variant/ && \
	  patch -p3 --fuzz=0 --no-backup-if-mismatch -s -d $(MUTANT12_DIR)/$$variant < tests/faults/$$variant.patch || exit 1; \
	done
	@failed=; \
	for variant in $(MUTANT12_VARIANTS); do \
	  rtl="$(C0_RTL_FILES)"; \
	  [ $$variant = c0 ] || rtl=$$(echo "$$rtl" | sed "s|$(C0_SRC_DIR)/|$(MUTANT12_DIR)/$$variant/|g"); \
	  mkdir -p $(MUTANT12_DIR)/logs_$$variant; passed=0; runs=0; \
	  while read -r run; do \
	    log=$(MUTANT12_DIR)/logs_$$variant/bench_$$(echo "$$run" | tr -c 'a-z0-9\n' '_').log; runs=$$((runs + 1)); \
	    if $(call simulate,slider_decap_tb,1,$$rtl $(LOCKED_BENCH_FILES),$$run +period_ns=$(C0_BENCH_PERIOD)) > $$log 2>&1 \
	      && grep -q 'BENCH PASS' $$log; then passed=$$((passed + 1)); \
	    else echo "FAIL  $$variant, bench run $$run"; grep -m 3 'BENCH FAIL' $$log; failed="$$failed $$variant"; fi; \
	  done < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(C0_DESIGN)); \
	  for case in $(D0_BENCH_CASES); do \
	    log=$(MUTANT12_DIR)/logs_$$variant/case_$$case.log; runs=$$((runs + 1)); \
	    if $(call d0_bench,$(C0_SRC_DIR),$$rtl,C0,$(C0_BENCH_PERIOD),,$$case,$$log) && grep -q 'BENCH PASS' $$log; then \
	      passed=$$((passed + 1)); \
	    else echo "FAIL  $$variant, D0 bench case $$case"; grep -m 3 'BENCH FAIL' $$log; failed="$$failed $$variant"; fi; \
	  done; \
	  echo "$$variant: $$passed of $$runs runs passed"; \
	  grep -h 'STRAY C0' $(MUTANT12_DIR)/logs_$$variant/case_stray.log; \
	done; \
	[ -z "$$failed" ]

# Planted faults, each of which must fail its case with the messages listed
# $(call d0_fault_run,SOURCE_DIR,RTL_FILES,FAULT,REVISION,PERIOD,DEFINES,CASE)
define d0_fault_run
rm -rf $(D0_BENCH_DIR)/faults/$(3) && mkdir -p $(D0_BENCH_DIR)/faults/$(3) && cp -R $(1)/rtl $(D0_BENCH_DIR)/faults/$(3)/
patch -p3 --fuzz=0 --no-backup-if-mismatch -s -d $(D0_BENCH_DIR)/faults/$(3) < tests/faults/$(3).patch
! $(call d0_bench,$(1),$(patsubst $(1)/%,$(D0_BENCH_DIR)/faults/$(3)/%,$(2)),$(4),$(5),$(6),$(7),$(D0_BENCH_DIR)/faults/$(3).log)
$(call d0_expect_messages,$(3))
endef

# Bad stimuli of the bench's own coverage checks, on unchanged RTL
# $(call d0_stimulus_run,SOURCE_DIR,RTL_FILES,NAME,REVISION,PERIOD,DEFINES,CASE,PLUSARGS)
define d0_stimulus_run
@mkdir -p $(D0_BENCH_DIR)/faults
! $(call d0_bench,$(1),$(2),$(4),$(5),$(6),$(7),$(D0_BENCH_DIR)/faults/$(3).log,$(8))
$(call d0_expect_messages,$(3))
endef

define d0_expect_messages
@for message in $(D0_FAULT_MESSAGES_$(1)); do \
  grep -q -- "$$message" $(D0_BENCH_DIR)/faults/$(1).log || { echo "FAIL  $(1): \"$$message\" not in $(D0_BENCH_DIR)/faults/$(1).log"; exit 1; }; \
done; echo "PASS  $(1) failed as expected"
endef

D0_FAULT_MESSAGES_d0_late_egress := 'End.DX2 after six extension headers left 17 cycles' 'pair register loaded, out of step'
D0_FAULT_MESSAGES_d0_urgent_no_hold := 'across rewrite 12, change [0-9], copy [0-9]*: old: .*; new: '
D0_FAULT_MESSAGES_d0_never_urgent := 'no rewrite table access became urgent' 'no urgent rewrite table access held a token'
D0_FAULT_MESSAGES_d0_reset_keeps_token := 'BENCH FAIL .*after reset'
D0_FAULT_MESSAGES_d0_urgent_write_lost := 'across rewrite 12, change [0-9], copy [0-9]*: old: taken after the write completed; new: '
D0_FAULT_MESSAGES_d0_no_restart := 'out_restart low [0-9]* cycles after rst_n fell'
D0_FAULT_MESSAGES_d0_credit_ignored := 'beat sent without credit'
D0_FAULT_MESSAGES_d0_idle_port_kept := 'egress not zero while out_valid is 0'
D0_FAULT_MESSAGES_c0_pointer_skip := 'buffer write address [0-9]* is not the next beat to write'
D0_FAULT_MESSAGES_c0_buffer_overfill := 'the buffer holds 256 beats'
D0_FAULT_MESSAGES_c0_pair_too_early := 'output byte [0-9]* came from buffer beat [0-9]*, which holds'
D0_FAULT_MESSAGES_c0_stray_write_behind := 'expected [0-9a-f][0-9a-f], got e7'
D0_FAULT_MESSAGES_latency_crowded := 'could not be timed'
D0_FAULT_MESSAGES_change_preloaded := 'ended before the write began, with the new entry'
D0_FAULT_MESSAGES_reset_when_idle := 'no core reset met tokens in the read and entry stages'
D0_FAULT_MESSAGES_stray_skipped := 'the stray cases read no row that a stray write had reached'

d0-bench-faults: $(C0_DESIGN) $(D0_DESIGN)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_late_egress,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),latency)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_urgent_no_hold,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),ordering)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_never_urgent,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),ordering)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_urgent_write_lost,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),ordering)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_reset_keeps_token,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_no_restart,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_credit_ignored,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),stray)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_idle_port_kept,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),latency)
	$(call d0_fault_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_pointer_skip,C0,$(C0_BENCH_PERIOD),,stray)
	$(call d0_fault_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_buffer_overfill,C0,$(C0_BENCH_PERIOD),,stray)
	$(call d0_fault_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_pair_too_early,C0,$(C0_BENCH_PERIOD),,stray)
	$(call d0_fault_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_stray_write_behind,C0,$(C0_BENCH_PERIOD),,stray)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),latency_crowded,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),latency,+crowded_latency)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),change_preloaded,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),ordering,+preloaded_change)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),reset_when_idle,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset,+reset_when_idle)
	$(call d0_stimulus_run,$(C0_SRC_DIR),$(C0_RTL_FILES),stray_skipped,C0,$(C0_BENCH_PERIOD),,stray,+skip_stray)
