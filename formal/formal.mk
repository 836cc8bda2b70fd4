# =============================================================================
# formal.mk : proof of the FIFO clear and the pointer logic
# =============================================================================

FORMAL         ?= build/formal
FORMAL_THREADS ?= 2

# The proof runs in FORMAL_ROOT, where the relative paths of its [files]
# section resolve.
FORMAL_ROOT    ?= .
FORMAL_SOURCES := $(addprefix $(FORMAL_ROOT)/, \
                    formal/clear_proof.sby formal/lunette_dsk_clear_harness.sv \
                    formal/lunette_dsk_formal_models.sv rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_sync.sv \
                    rtl/lunette_dsk_reset_sync.sv rtl/lunette_dsk_sram.sv rtl/lunette_dsk_fifo.sv rtl/lunette_dsk_fifo_clear.sv \
                    macros/fakeregfile_128x64.sv)

.PHONY: clear-proof clear-proof-pointers clear-handshake clear-rule clear-pointer-fault clear-case

# The harness holds test_mode low, so the proof covers the functional mode.
# Every task must end in a pass, and a time-out, an undecided task or a hung
# run fails. The handshake and settled tasks prove their properties by PDR;
# the pointer tasks prove the rest by induction and assume those properties.
# The three PDR tasks ran side by side in 17 minutes (run clear-reset-1),
# so the wall time leaves room for two jobs and a slower machine.
CLEAR_PROOF_WALL ?= 3600

clear_proof = mkdir -p $(FORMAL) && \
    status=0; \
    ( cd $(FORMAL_ROOT) && timeout $(CLEAR_PROOF_WALL) sby -f -j $(FORMAL_THREADS) \
        --prefix $(abspath $(FORMAL))/$(1) formal/$(or $(3),clear_proof).sby $(2) ) \
        > $(FORMAL)/$(1).log 2>&1 || status=$$?; \
    grep -E "failed assertion|returned|DONE|Elapsed clock" $(FORMAL)/$(1).log; \
    passed=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/$(1).log); \
    if [ $$status -ne 0 ] || [ $$passed -ne $(words $(2)) ]; then \
        tail -n 3 $(FORMAL)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
    echo "$(1): PASS"

CLEAR_PROOF_TASKS = $(shell sed -n '/^\[tasks\]/,/^\[options\]/s/^\([a-z_]*\).*/\1/p' $(FORMAL_ROOT)/formal/clear_proof.sby)

clear-proof: $(FORMAL_SOURCES)
	@test -n "$(CLEAR_PROOF_TASKS)" || { echo "clear-proof: no tasks in the proof"; exit 1; }
	@$(call clear_proof,clear,$(CLEAR_PROOF_TASKS))

# The pointer tasks alone, which take their handshake and settled premises
# as assumptions. Continuous integration runs these, because the three PDR
# tasks take longer than its whole budget; make signoff runs them all. A
# fault entry names its one task in CLEAR_POINTER_TASKS on the command line.
CLEAR_POINTER_TASKS = $(filter pointer_%,$(CLEAR_PROOF_TASKS))

clear-proof-pointers: $(FORMAL_SOURCES)
	@test -n "$(CLEAR_POINTER_TASKS)" || { echo "clear-proof-pointers: no pointer tasks in the proof"; exit 1; }
	@$(call clear_proof,clear_pointers,$(CLEAR_POINTER_TASKS))

clear-handshake: $(FORMAL_SOURCES)
	@$(call clear_proof,handshake,handshake short_reset settled)

# One handshake property alone (PROPERTY), for the fault entries. With all
# of them the proof reports whichever failing property it reaches first,
# which was seen to vary from run to run.
clear-rule: $(FORMAL_SOURCES)
	@test -n "$(PROPERTY)" || { echo "clear-rule: PROPERTY is not set"; exit 1; }
	mkdir -p $(FORMAL)
	sed -e 's|^handshake: delete @pointers @settled$$|&\nhandshake: select -assert-count 1 lunette_dsk_clear_harness/$(PROPERTY)\nhandshake: select -set others @handshake lunette_dsk_clear_harness/$(PROPERTY) %d\nhandshake: delete @others|' \
	    $(FORMAL_ROOT)/formal/clear_proof.sby > $(FORMAL_ROOT)/formal/clear_rule.sby
	@$(call clear_proof,rule,handshake,clear_rule)

# The pointer tasks on a copy whose writes ignore the full flag. The check
# passes only if the overflow task fails.
CLEAR_POINTER_FAULT := $(FORMAL)/pointer_fault
CLEAR_COPY_TREES    := design.json rtl formal macros

clear-pointer-fault: $(FORMAL_SOURCES)
	rm -rf $(CLEAR_POINTER_FAULT) && mkdir -p $(CLEAR_POINTER_FAULT)/src
	cp -r $(addprefix $(FORMAL_ROOT)/,$(CLEAR_COPY_TREES)) $(CLEAR_POINTER_FAULT)/src/
	sed -i 's/^  assign write_accept = wr_en & ~full & ~clear_busy;$$/  assign write_accept = wr_en \& ~clear_busy;/' \
	    $(CLEAR_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	! cmp -s $(FORMAL_ROOT)/rtl/lunette_dsk_fifo.sv $(CLEAR_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	( cd $(CLEAR_POINTER_FAULT)/src && timeout 1800 sby -f --prefix $(abspath $(CLEAR_POINTER_FAULT))/proof \
	    formal/clear_proof.sby pointer_no_overflow ) > $(CLEAR_POINTER_FAULT)/proof.log 2>&1; \
	grep -E "failed assertion|DONE" $(CLEAR_POINTER_FAULT)/proof.log; \
	if grep -q "DONE (PASS" $(CLEAR_POINTER_FAULT)/proof.log || \
	   ! grep -q "failed assertion lunette_dsk_clear_harness.no_overflow" $(CLEAR_POINTER_FAULT)/proof.log; then \
	    echo "clear-pointer-fault: FAIL, the proof did not fail on the fault"; exit 1; fi
	@echo "clear-pointer-fault: PASS, the proof failed on the fault"

# -----------------------------------------------------------------------------
# Bench of the clear
# -----------------------------------------------------------------------------

# The clear and one FIFO, replaying the counterexample of the release 1.0
# free-ratio proof and a sweep of clock ratios
CLEAR_CASE         := $(FORMAL)/clear_case
CLEAR_CASE_TESTS   := counterexample ratio_sweep
CLEAR_CASE_UNITS   := $(addprefix rtl/,lunette_dsk_pkg.sv lunette_dsk_sync.sv lunette_dsk_reset_sync.sv lunette_dsk_sram.sv \
                      lunette_dsk_fifo.sv lunette_dsk_fifo_clear.sv)

clear-case: $(CLEAR_CASE_UNITS) macros/fakeregfile_128x64.sv tb/lunette_dsk_clear_tb.sv
	rm -rf $(CLEAR_CASE) && mkdir -p $(CLEAR_CASE)
	verilator --binary --timing -Wno-fatal -j 2 --top-module lunette_dsk_clear_tb --Mdir $(CLEAR_CASE)/obj \
	    -o lunette_dsk_clear_tb $^ > $(CLEAR_CASE)/build.log 2>&1 \
	    || { tail -n 20 $(CLEAR_CASE)/build.log; exit 1; }
	@status=0; \
	for test in $(CLEAR_CASE_TESTS); do \
	    $(CLEAR_CASE)/obj/lunette_dsk_clear_tb +test=$$test > $(CLEAR_CASE)/$$test.log 2>&1; code=$$?; \
	    last=$$(grep -E "BENCH (PASS|FAIL)" $(CLEAR_CASE)/$$test.log | tail -n 1); \
	    grep -m 3 "BENCH FAIL" $(CLEAR_CASE)/$$test.log; \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$test: PASS"; else echo "$$test: FAIL"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "clear-case: FAIL"; exit 1; fi; \
	echo "clear-case: PASS"

# The sign-off's mutant found inverted in the logic of the lane lock
# tracker's bad marker count (102 in the draw of release 1.2, 108 in that of
# release 2.0) against the tracker, at the tracker's ports.
# The proof passes only if that copy is proved equal and a copy with the same
# inversion in the logic of the lane number is proved different.
LOCK_MUTANT_EQUIVALENT ?= found_inverted
LOCK_MUTANT_DIFFERENT  ?= lane_inverted
LOCK_MUTANT            := $(FORMAL)/lock_mutant

.PHONY: lock-mutant-proof

lock-mutant-proof: formal/lock_mutant.sby formal/lock_mutant.py formal/lunette_dsk_lock_miter.sv \
                   rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_lock.sv
	rm -rf $(LOCK_MUTANT)
	mkdir -p $(LOCK_MUTANT)/equivalent $(LOCK_MUTANT)/different
	python3 formal/lock_mutant.py --rtl rtl/lunette_dsk_lock.sv --change $(LOCK_MUTANT_EQUIVALENT) \
	    --out $(LOCK_MUTANT)/equivalent/lunette_dsk_lock_mutant.sv
	python3 formal/lock_mutant.py --rtl rtl/lunette_dsk_lock.sv --change $(LOCK_MUTANT_DIFFERENT) \
	    --out $(LOCK_MUTANT)/different/lunette_dsk_lock_mutant.sv
	@status=0; \
	sby -f -j $(FORMAL_THREADS) --prefix $(LOCK_MUTANT)/run formal/lock_mutant.sby equivalent different \
	    > $(LOCK_MUTANT)/proof.log 2>&1 || status=$$?; \
	grep -E "failed assertion|DONE|Elapsed clock" $(LOCK_MUTANT)/proof.log; \
	equal=$$(grep -c "run_equivalent\] DONE (PASS, rc=0)" $(LOCK_MUTANT)/proof.log); \
	apart=$$(grep -c "run_different\] summary: *failed assertion lunette_dsk_lock_miter.outputs_equal" $(LOCK_MUTANT)/proof.log); \
	done_apart=$$(grep -c "run_different\] DONE (FAIL, rc=2)" $(LOCK_MUTANT)/proof.log); \
	if [ $$equal -lt 1 ] || [ $$apart -lt 1 ] || [ $$done_apart -lt 1 ]; then \
	    echo "lock-mutant-proof: FAIL (sby exit $$status)"; exit 1; fi; \
	echo "lock-mutant-proof: PASS ($(LOCK_MUTANT_EQUIVALENT) proved equal, $(LOCK_MUTANT_DIFFERENT) proved different)"

# The sign-off's mutants 92 and 107 of release 2.0 (in the tracker's evaluate
# flag) and 2 (in the correlator's lane word field), each against one lane.
# The proof passes only if every one of them is proved equal, and if the
# flag without the cycles behind the lane word and the field taken at the
# searched group are each proved different.
EVALUATE_MUTANT            := $(FORMAL)/evaluate_mutant
EVALUATE_MUTANT_EQUIVALENT := marker_inverted dropped_stuck field_default
EVALUATE_MUTANT_DIFFERENT  := no_trail field_search_group

# Each task has a job of its own. Alone they took 1,612 s (marker_inverted),
# 922 s (no_trail, whose difference shows after 268 steps, one marker period)
# and 946 s (dropped_stuck) on the RTL of release 2.1, about twice their
# times in release 2.0. The whole run is cut off above the time-out of each
# task and then counts as a failure.
EVALUATE_MUTANT_TASKS := marker_inverted no_trail dropped_stuck field_default field_search_group
EVALUATE_MUTANT_JOBS  := $(words $(EVALUATE_MUTANT_TASKS))
EVALUATE_MUTANT_WALL  ?= 3600

.PHONY: evaluate-mutant-proof

evaluate-mutant-proof: formal/evaluate_mutant.sby formal/evaluate_mutant.py formal/lunette_dsk_evaluate_miter.sv \
                       formal/lunette_dsk_field_miter.sv formal/lunette_dsk_formal_models.sv \
                       rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_lock.sv rtl/lunette_dsk_correlator.sv \
                       rtl/lunette_dsk_clock_gate.sv
	rm -rf $(EVALUATE_MUTANT)
	@for change in marker_inverted dropped_stuck no_trail; do \
	    mkdir -p $(EVALUATE_MUTANT)/$$change && \
	    python3 formal/evaluate_mutant.py --rtl rtl/lunette_dsk_lock.sv --change $$change \
	        --out $(EVALUATE_MUTANT)/$$change/lunette_dsk_lock_mutant.sv || exit 1; \
	done
	@for change in field_default field_search_group; do \
	    mkdir -p $(EVALUATE_MUTANT)/$$change && \
	    python3 formal/evaluate_mutant.py --rtl rtl/lunette_dsk_correlator.sv --change $$change \
	        --out $(EVALUATE_MUTANT)/$$change/lunette_dsk_correlator_mutant.sv || exit 1; \
	done
	@status=0; \
	timeout -k 10 $(EVALUATE_MUTANT_WALL) \
	    sby -f -j $(EVALUATE_MUTANT_JOBS) --prefix $(EVALUATE_MUTANT)/run formal/evaluate_mutant.sby \
	    $(EVALUATE_MUTANT_TASKS) > $(EVALUATE_MUTANT)/proof.log 2>&1 || status=$$?; \
	grep -E "failed assertion|DONE|Elapsed clock" $(EVALUATE_MUTANT)/proof.log; \
	failed=0; \
	for change in $(EVALUATE_MUTANT_EQUIVALENT); do \
	    grep -q "run_$$change\] DONE (PASS, rc=0)" $(EVALUATE_MUTANT)/proof.log || failed=1; \
	done; \
	for change in $(EVALUATE_MUTANT_DIFFERENT); do \
	    grep -q "run_$$change\] summary: *failed assertion" $(EVALUATE_MUTANT)/proof.log || failed=1; \
	    grep -q "run_$$change\] DONE (FAIL, rc=2)" $(EVALUATE_MUTANT)/proof.log || failed=1; \
	done; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ] || [ $$failed -ne 0 ]; then \
	    echo "evaluate-mutant-proof: FAIL (sby exit $$status)"; exit 1; fi; \
	echo "evaluate-mutant-proof: PASS ($(EVALUATE_MUTANT_EQUIVALENT) proved equal, $(EVALUATE_MUTANT_DIFFERENT) proved different)"
