# =============================================================================
# formal.mk : proof of the FIFO clear and the pointer logic
# =============================================================================

FORMAL         ?= build/formal
FORMAL_THREADS ?= 2

# The proof runs in FORMAL_ROOT, where the relative paths of its [files]
# section resolve. An ECO sets it to its patched copy.
FORMAL_ROOT    ?= .
FORMAL_SOURCES := $(addprefix $(FORMAL_ROOT)/, \
                    formal/clear_proof.sby formal/lunette_dsk_clear_harness.sv \
                    formal/lunette_dsk_formal_models.sv rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_sync.sv \
                    rtl/lunette_dsk_sram.sv rtl/lunette_dsk_fifo.sv rtl/lunette_dsk_fifo_clear.sv \
                    macros/fakeregfile_128x64.sv)

.PHONY: clear-proof clear-proof-free-ratio

# The handshake task proves its properties by PDR. The pointer task proves
# the rest by induction and assumes the handshake properties, so it counts
# only together with a handshake pass on the same model.
clear-proof: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL)
	@status=0; \
	( cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_THREADS) --prefix $(abspath $(FORMAL))/clear formal/clear_proof.sby \
	    handshake pointers ) > $(FORMAL)/clear.log 2>&1 || status=$$?; \
	grep -E "failed assertion|returned|DONE|Elapsed clock" $(FORMAL)/clear.log; \
	passed=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/clear.log); \
	if [ $$status -ne 0 ] || [ $$passed -ne 2 ]; then tail -n 3 $(FORMAL)/clear.log; echo "clear-proof: FAIL"; exit 1; fi; \
	echo "clear-proof: PASS"

# Freshness of the pointer values with the clock ratio left free
clear-proof-free-ratio: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL)
	@status=0; \
	( cd $(FORMAL_ROOT) && sby -f -j $(FORMAL_THREADS) --prefix $(abspath $(FORMAL))/clear formal/clear_proof.sby \
	    free_ratio ) > $(FORMAL)/free_ratio.log 2>&1 || status=$$?; \
	grep -E "failed assertion|returned|DONE|Elapsed clock" $(FORMAL)/free_ratio.log; \
	passed=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/free_ratio.log); \
	if [ $$status -ne 0 ] || [ $$passed -ne 1 ]; then tail -n 3 $(FORMAL)/free_ratio.log; echo "clear-proof-free-ratio: FAIL"; exit 1; fi; \
	echo "clear-proof-free-ratio: PASS"

# The sign-off's mutant 102 (found inverted in the logic of the lane lock
# tracker's bad marker count) against the tracker, at the tracker's ports.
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
