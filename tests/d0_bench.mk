# D0 bench, included by the top Makefile
# Directed cases of first-copy latency, table writes and core resets in
# mid-traffic, and the stray odd-bank writes of C0's mutant 12, on C0's RTL
# and on D0's, with the stray-write checks bound in. Further cases time
# urgent table accesses, core and fabric resets against the copy stages and
# measure copies back to back and skipped circuits, short core resets cut
# table and register writes, fabric resets meet the core's reset report, and
# D0 powers up from unknown flops. Each planted fault must make its case fail
# with its own message.

.PHONY: d0-bench d0-bench-c0 d0-bench-mutant12 d0-bench-faults

D0_BENCH_DIR := build/d0_bench
D0_BENCH_CASES := latency ordering reset stray

# Cases that stage configuration accesses, resets and floods against the
# copy stages. Only D0 has the read stage that urgent_write needs.
D0_REVIEW_CASES := urgent_read reset_access fabric_reset back_to_back skip_latency
D0_ONLY_CASES := urgent_write

# Core reset pulses across a TBL_COMMAND write, with five header engines and
# with one (CASE/ENGINES). C0 and the revisions before it, which have the
# same slave, fail it: a pulse of a core cycle or less that falls within
# about 2 ns of the write's address phase leaves the entry all zeros. So it
# stays out of d0-bench-c0, and d0-bench-faults runs it on C0 and on D0
# without its reset mend, each of which must fail so.
D0_CUT_RUNS := reset_cut_write/5 reset_cut_write/1

# D0's reset report: register writes cut as above, fabric resets across the
# report, and power-up with each order of the two resets. power_up runs its
# own top, tests/d0_power_up_tb.sv, with a copy of the block for each order
# and spacing. C0 fails the register cuts as it fails the table cuts and has
# no report, so these stay out of d0-bench-c0 as well. d0-bench-faults runs
# reset_cut_register on C0 and on D0 without its reset mend.
D0_REPORT_CASES := reset_cut_register fabric_reset_report power_up

D0_BENCH_FILES := tests/d0_bench_pkg.sv tests/c0_stray_write_checks.sv tests/d0_stage_probes.sv tests/d0_reset_probe.sv \
  tests/d0_bench_tb.sv
C0_BENCH_PERIOD = $(shell python3 -c 'print($(B0_PERIOD_PS) / 1000)')
D0_BENCH_PERIOD = $(shell python3 -c 'print($(D0_PERIOD_PS) / 1000)')
D0_STAGE_DEFINES := +define+D0_STAGES
D0_BENCH_DEFINES := $(D0_STAGE_DEFINES) +define+D0_REPORT

# At most four simulator threads a run, one run at a time
d0-bench d0-bench-c0 d0-bench-mutant12 d0-bench-faults: CHECK_THREADS = 4

# $(call d0_bench,SOURCE_DIR,RTL_FILES,REVISION,PERIOD,DEFINES,CASE,LOG[,PLUSARGS])
d0_bench = $(call simulate,d0_bench_tb,1,$(5) $(2) $(1)/gated_models/*.sv $(1)/tb/decap_model_pkg.sv $(D0_BENCH_FILES),+case=$(6) \
  +revision=$(3) +period_ns=$(4) $(8)) > $(7) 2>&1

# $(call d0_power_up,SOURCE_DIR,RTL_FILES,REVISION,PERIOD,LOG[,PLUSARGS])
d0_power_up = $(call simulate,d0_power_up_tb,1,$(2) $(1)/gated_models/*.sv tests/d0_power_up_tb.sv,+revision=$(3) \
  +period_ns=$(4) $(6)) > $(5) 2>&1

# Every case once, then the figures of all of them. A word CASE/ENGINES runs
# CASE with that many header engines, into the log CASE_enginesENGINES.log,
# and the case power_up runs the power-up top.
# A case that does not end in BENCH PASS fails the target, after the others
# have run. A case that ends in BENCH OVER ran clean but has figures over a
# bound. It fails too, unless signoff/pending lists it as
# d0_bench_REVISION_CASE (with _enginesENGINES where given), and then shows
# as a listed miss. A listed case that no longer goes over fails, so that
# its row is removed.
# $(call d0_bench_cases,SOURCE_DIR,RTL_FILES,REVISION,PERIOD,DEFINES,LOG_DIR,CASES)
define d0_bench_cases
@mkdir -p $(6)
@failed=; \
for run in $(7); do \
  case=$${run%/*}; name=$$case; engines=; \
  if [ "$$run" != "$$case" ]; then name=$${case}_engines$${run#*/}; engines=+define+BENCH_ENGINES=$${run#*/}; fi; \
  start=$$(date +%s); log=$(6)/$$name.log; \
  if [ $$case = power_up ]; then \
    if $(call d0_power_up,$(1),$(2),$(3),$(4),$$log); then ran=1; else ran=0; fi; \
  elif $(call d0_bench,$(1),$(2),$(3),$(4),$(5) $$engines,$$case,$$log); then ran=1; else ran=0; fi; \
  listed=$$(awk -v key=d0_bench_$(3)_$$name '$$1 == key { $$1 = ""; print substr($$0, 2) }' signoff/pending); \
  if [ $$ran = 1 ] && grep -q '^BENCH PASS' $$log; then \
    echo "PASS  $(3) $$name, $$(( $$(date +%s) - start )) s"; \
    if [ -n "$$listed" ]; then echo "FAIL  $(3) $$name is listed in signoff/pending but met; remove the row"; failed="$$failed $$name"; fi; \
  elif [ $$ran = 1 ] && grep -q '^BENCH OVER' $$log && ! grep -q 'BENCH FAIL' $$log && [ -n "$$listed" ]; then \
    echo "PENDING  $(3) $$name, $$(( $$(date +%s) - start )) s: $$(sed -n 's/^BENCH OVER //p' $$log) ($$listed)"; \
  elif [ $$ran = 1 ] && grep -q '^BENCH OVER' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "FAIL  $(3) $$name, $$(sed -n 's/^BENCH OVER //p' $$log), not listed in signoff/pending"; failed="$$failed $$name"; \
  else \
    echo "FAIL  $(3) $$name"; grep -m 5 'BENCH FAIL' $$log; failed="$$failed $$name"; \
  fi; \
done; \
grep -h -E '^(LATENCY|ORDERING|RESET|STRAY|stray-write|URGENT|READBACK|FABRIC|GAPLESS|CUTWRITE|CUTREGISTER|REPORT|POWERUP [A-Z][0-9] )|^ACCESS [A-Z0-9]*:' \
  $(addprefix $(6)/,$(addsuffix .log,$(subst /,_engines,$(7)))); \
[ -z "$$failed" ]
endef

d0-bench-c0: $(C0_DESIGN)
	$(call d0_bench_cases,$(C0_SRC_DIR),$(C0_RTL_FILES),C0,$(C0_BENCH_PERIOD),,$(D0_BENCH_DIR)/c0,$(D0_BENCH_CASES) $(D0_REVIEW_CASES))

d0-bench: $(D0_DESIGN)
	$(call d0_bench_cases,$(D0_SRC_DIR),$(D0_RTL_FILES),D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),$(D0_BENCH_DIR)/d0,$(D0_BENCH_CASES) $(D0_REVIEW_CASES) $(D0_ONLY_CASES) \
  $(D0_CUT_RUNS) $(D0_REPORT_CASES))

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

# D0's sources with eco/d0_reset.patch taken back out, which must fail the
# case that the mend made pass. They have no reset report for the bench to
# watch, so D0_REPORT stays undefined.
# $(call d0_unmended_run,NAME,CASE,PLUSARGS)
define d0_unmended_run
rm -rf $(D0_BENCH_DIR)/faults/$(1) && mkdir -p $(D0_BENCH_DIR)/faults/$(1) && cp -R $(D0_SRC_DIR)/rtl $(D0_BENCH_DIR)/faults/$(1)/
patch -R -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(D0_BENCH_DIR)/faults/$(1) < eco/d0_reset.patch
! $(call d0_bench,$(D0_SRC_DIR),$(patsubst $(D0_SRC_DIR)/%,$(D0_BENCH_DIR)/faults/$(1)/%,$(D0_RTL_FILES)),D0,$(D0_BENCH_PERIOD),$(D0_STAGE_DEFINES),$(2),$(D0_BENCH_DIR)/faults/$(1).log,$(3))
$(call d0_expect_messages,$(1))
endef

# Bad stimuli of the power-up top's own checks
# $(call d0_power_up_stimulus,NAME,PLUSARGS)
define d0_power_up_stimulus
@mkdir -p $(D0_BENCH_DIR)/faults
! $(call d0_power_up,$(D0_SRC_DIR),$(D0_RTL_FILES),D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DIR)/faults/$(1).log,$(2))
$(call d0_expect_messages,$(1))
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
D0_FAULT_MESSAGES_d0_urgent_same_circuit := 'in the read stage at the grant, left with the old entry, expected the new one'
D0_FAULT_MESSAGES_d0_readback_taken := 'read-back of rewrite 200, copy [0-9]*: expected: .*got port 121 circuit'
D0_FAULT_MESSAGES_d0_ack_data_reset := 'acknowledged by the core [0-9.]* ns before rst_n fell ended in OKAY with 00000000'
D0_FAULT_MESSAGES_d0_error_late := 'fabric cycles after rst_n rose got ERROR after [0-9]* wait states, not at once'
D0_FAULT_MESSAGES_d0_hold_retrigger := 'read of ID 2[4-9].[0-9] fabric cycles after rst_n rose got ERROR$$'
D0_FAULT_MESSAGES_d0_abandon_keeps_request := 'rewrite entry 40 reads [0-9a-f]*, neither its old entry [0-9a-f]* nor the write in flight'
D0_FAULT_MESSAGES_d0_next_bubble := 'End.DT2M of 1 beat to 256 circuits: [0-9]* idle cycles between the first copy'
D0_FAULT_MESSAGES_d0_skip_sends := 'lowest member not valid, copy 0: expected: beat 0: expected port [0-9]* circuit 51 kind 1, got port [0-9]* circuit 50'
D0_FAULT_MESSAGES_urgent_late_credits := 'no urgent write met a token for its circuit leaving the read stage'
D0_FAULT_MESSAGES_readback_when_idle := 'no urgent read-back came while the entry stage was held'
D0_FAULT_MESSAGES_access_late := 'no access in the first cycles after a core reset got ERROR' 'no access completed within 24 fabric cycles'
D0_FAULT_MESSAGES_fabric_reset_late := 'no fabric reset met a table write waiting'
D0_FAULT_MESSAGES_credits_slow := 'could not be judged, credits ran out'
D0_FAULT_MESSAGES_skip_crowded := 'every member valid could not be timed'
D0_FAULT_MESSAGES_cut_write_late := 'no core reset met the TBL_COMMAND write in flight'
D0_FAULT_MESSAGES_d0_answer_with_request := 'the slave raised reset_answer with its request up'
D0_FAULT_MESSAGES_d0_armed_before_answer := 'took the request as low in report state 1, before the answer was seen'
D0_FAULT_MESSAGES_d0_report_ignored := 'rewrite entry 83 reads 0\{32\}, neither its old entry'
D0_CUT_ERASED := 'after the address phase, not acknowledged, ended in ERROR: rewrite entry 83 reads 0\{32\}, neither its old entry' \
  'CUTWRITE [CD]0 ENGINES=5 clk 0.[67][0-9]* ns: 128 cut writes, [1-9][0-9]* erased'
D0_FAULT_MESSAGES_c0_reset_cut := $(D0_CUT_ERASED)
D0_FAULT_MESSAGES_d0_reset_unmended := $(D0_CUT_ERASED)
D0_FAULT_MESSAGES_cut_pulses_close := 'no second core reset met the last answer up across the TBL_COMMAND write at clk 0.625 ns' \
  'no second core reset met the last answer up across the TBL_COMMAND write at clk 1.000 ns'
D0_FAULT_MESSAGES_register_cut_late := 'no core reset met the LOC_PREFIX0 of locator 3 write in flight' \
  'no core reset met the CONTROL write in flight'
D0_CUT_REGISTER_KEPT := 'after the address phase, not acknowledged, ended in ERROR: LOC_PREFIX0 of locator 3 took the value written' \
  'after the address phase, not acknowledged, ended in ERROR: CONTROL took the value written' \
  'CONTROL reads 000000[0-9a-f][0-9a-f] after the core reset, not its reset value 0'
D0_FAULT_MESSAGES_c0_register_cut := $(D0_CUT_REGISTER_KEPT)
D0_FAULT_MESSAGES_d0_register_unmended := $(D0_CUT_REGISTER_KEPT)
D0_FAULT_MESSAGES_report_reset_late := 'no fabric reset met the core reset handshake with the report up before the answer' \
  'no fabric reset met the core reset handshake with the answer up' \
  'no fabric reset met the core reset handshake with the report down and the answer up'
D0_FAULT_MESSAGES_d0_startup_refuses := 'after the handshake: the first write after both resets got ERROR, though the core side was available'
D0_FAULT_MESSAGES_power_up_known := 'the handshake or the bus response started known'
D0_FAULT_MESSAGES_power_up_late_reads := 'no read of ID got ERROR, so the reads missed the handshake' \
  'first OKAY 2[5-9].[0-9] fabric cycles after rst_n rose'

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
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_urgent_same_circuit,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),urgent_write)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_readback_taken,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),urgent_read)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_ack_data_reset,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_access)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_error_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_access)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_hold_retrigger,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_access)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_abandon_keeps_request,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),fabric_reset)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_next_bubble,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),back_to_back)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_skip_sends,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),skip_latency)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),urgent_late_credits,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),urgent_write,+late_credits)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),readback_when_idle,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),urgent_read,+idle_readback)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),access_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_access,+late_access)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),fabric_reset_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),fabric_reset,+late_fabric_reset)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),credits_slow,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),back_to_back,+slow_credits)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),skip_crowded,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),skip_latency,+crowded_latency)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_report_ignored,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_write)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_answer_with_request,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_write)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_armed_before_answer,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_write)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),cut_write_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_write,+late_cut)
	$(call d0_stimulus_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_reset_cut,C0,$(C0_BENCH_PERIOD),,reset_cut_write,+fail_limit=200)
	$(call d0_unmended_run,d0_reset_unmended,reset_cut_write,+fail_limit=200)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),cut_pulses_close,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_write,+close_pulses)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),register_cut_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),reset_cut_register,+late_cut)
	$(call d0_stimulus_run,$(C0_SRC_DIR),$(C0_RTL_FILES),c0_register_cut,C0,$(C0_BENCH_PERIOD),,reset_cut_register,+fail_limit=400)
	$(call d0_unmended_run,d0_register_unmended,reset_cut_register,+fail_limit=400)
	$(call d0_stimulus_run,$(D0_SRC_DIR),$(D0_RTL_FILES),report_reset_late,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),fabric_reset_report,+late_fabric_reset)
	$(call d0_fault_run,$(D0_SRC_DIR),$(D0_RTL_FILES),d0_startup_refuses,D0,$(D0_BENCH_PERIOD),$(D0_BENCH_DEFINES),fabric_reset_report)
	$(call d0_power_up_stimulus,power_up_known,+known_start)
	$(call d0_power_up_stimulus,power_up_late_reads,+late_reads)
