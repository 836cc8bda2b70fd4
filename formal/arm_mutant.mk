# =============================================================================
# arm_mutant.mk : proofs of the arm against changed copies
# =============================================================================

FORMAL         ?= build/formal
FORMAL_THREADS ?= 2
ARM_MUTANT     := $(FORMAL)/arm_mutant
ARM_MUTANT_SOURCES := formal/arm_mutant.sby formal/arm_mutant.py formal/lunette_dsk_arm_miter.sv \
                      rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_sync.sv rtl/lunette_dsk_arm.sv rtl/lunette_dsk_lock.sv

# The sign-off's mutant 11 (stop stuck at 0 in the start term of the arm)
# must be proved equal, and a copy with stop stuck at 0 in the condition
# that drops the arm must be proved different
ARM_MUTANT_EQUIVALENT ?= start_stop
ARM_MUTANT_DIFFERENT  ?= arm_stop

# The solver time-out in formal/arm_mutant.sby is 300 s, about seven times
# the longest task measured (41 s). SymbiYosys was seen to hang after a
# time-out with tasks run in parallel, so the whole run is also cut off here
# and then counts as a failure.
ARM_MUTANT_WALL ?= 400

.PHONY: arm-mutant-copies arm-mutant-proof arm-mutant-confined

arm-mutant-copies: $(ARM_MUTANT_SOURCES)
	rm -rf $(ARM_MUTANT)
	mkdir -p $(ARM_MUTANT)/equivalent $(ARM_MUTANT)/different
	python3 formal/arm_mutant.py --rtl rtl/lunette_dsk_arm.sv --change $(ARM_MUTANT_EQUIVALENT) \
	    --out $(ARM_MUTANT)/equivalent/lunette_dsk_arm_mutant.sv
	python3 formal/arm_mutant.py --rtl rtl/lunette_dsk_arm.sv --change $(ARM_MUTANT_DIFFERENT) \
	    --out $(ARM_MUTANT)/different/lunette_dsk_arm_mutant.sv

# Every output of the arm compared in every cycle
arm-mutant-proof: arm-mutant-copies
	@status=0; \
	timeout -k 10 $(ARM_MUTANT_WALL) \
	    sby -f -j $(FORMAL_THREADS) --prefix $(ARM_MUTANT)/run formal/arm_mutant.sby equivalent different \
	    > $(ARM_MUTANT)/proof.log 2>&1 || status=$$?; \
	grep -E "failed assertion|DONE|Elapsed clock" $(ARM_MUTANT)/proof.log; \
	equal=$$(grep -c "run_equivalent\] DONE (PASS, rc=0)" $(ARM_MUTANT)/proof.log); \
	apart=$$(grep -c "run_different\] summary: *failed assertion .*outputs_equal at" $(ARM_MUTANT)/proof.log); \
	done_apart=$$(grep -c "run_different\] DONE (FAIL, rc=2)" $(ARM_MUTANT)/proof.log); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ] || \
	   [ $$equal -lt 1 ] || [ $$apart -lt 1 ] || [ $$done_apart -lt 1 ]; then \
	    echo "arm-mutant-proof: FAIL (sby exit $$status)"; exit 1; fi; \
	echo "arm-mutant-proof: PASS ($(ARM_MUTANT_EQUIVALENT) proved equal, $(ARM_MUTANT_DIFFERENT) proved different)"

# The lane numbers compared only until the writes have been off for 130
# cycles, with the lock tracker's behaviour assumed at the inputs. The
# lock_facts task proves that behaviour on the tracker itself.
arm-mutant-confined: arm-mutant-copies
	@status=0; \
	timeout -k 10 $(ARM_MUTANT_WALL) \
	    sby -f -j $(FORMAL_THREADS) --prefix $(ARM_MUTANT)/run formal/arm_mutant.sby \
	    confined confined_different lock_facts > $(ARM_MUTANT)/confined.log 2>&1 || status=$$?; \
	grep -E "failed assertion|DONE|Elapsed clock" $(ARM_MUTANT)/confined.log; \
	equal=$$(grep -c "run_confined\] DONE (PASS, rc=0)" $(ARM_MUTANT)/confined.log); \
	facts=$$(grep -c "run_lock_facts\] DONE (PASS, rc=0)" $(ARM_MUTANT)/confined.log); \
	apart=$$(grep -c "run_confined_different\] summary: *failed assertion .*outputs_equal_while_writing at" $(ARM_MUTANT)/confined.log); \
	done_apart=$$(grep -c "run_confined_different\] DONE (FAIL, rc=2)" $(ARM_MUTANT)/confined.log); \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ] || [ $$equal -lt 1 ] || [ $$facts -lt 1 ] || \
	   [ $$apart -lt 1 ] || [ $$done_apart -lt 1 ]; then \
	    echo "arm-mutant-confined: FAIL (sby exit $$status)"; exit 1; fi; \
	echo "arm-mutant-confined: PASS ($(ARM_MUTANT_EQUIVALENT) held, $(ARM_MUTANT_DIFFERENT) proved different)"
