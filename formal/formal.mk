# =============================================================================
# formal.mk : proof of the FIFO clear and the pointer logic
# =============================================================================

FORMAL         := build/formal
FORMAL_THREADS ?= 2
FORMAL_SOURCES := formal/clear_proof.sby formal/lunette_dsk_clear_harness.sv \
                  formal/lunette_dsk_formal_models.sv rtl/lunette_dsk_pkg.sv rtl/lunette_dsk_sync.sv \
                  rtl/lunette_dsk_sram.sv rtl/lunette_dsk_fifo.sv rtl/lunette_dsk_fifo_clear.sv \
                  macros/fakeregfile_128x64.sv

.PHONY: clear-proof clear-proof-free-ratio

# The handshake task proves its properties by PDR. The pointer task proves
# the rest by induction and assumes the handshake properties, so it counts
# only together with a handshake pass on the same model.
clear-proof: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL)
	@status=0; \
	sby -f -j $(FORMAL_THREADS) --prefix $(FORMAL)/clear formal/clear_proof.sby handshake pointers \
	    > $(FORMAL)/clear.log 2>&1 || status=$$?; \
	grep -E "failed assertion|returned|DONE|Elapsed clock" $(FORMAL)/clear.log; \
	passed=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/clear.log); \
	if [ $$status -ne 0 ] || [ $$passed -ne 2 ]; then tail -n 3 $(FORMAL)/clear.log; echo "clear-proof: FAIL"; exit 1; fi; \
	echo "clear-proof: PASS"

# Freshness of the pointer values with the clock ratio left free
clear-proof-free-ratio: $(FORMAL_SOURCES)
	mkdir -p $(FORMAL)
	@status=0; \
	sby -f -j $(FORMAL_THREADS) --prefix $(FORMAL)/clear formal/clear_proof.sby free_ratio \
	    > $(FORMAL)/free_ratio.log 2>&1 || status=$$?; \
	grep -E "failed assertion|returned|DONE|Elapsed clock" $(FORMAL)/free_ratio.log; \
	passed=$$(grep -c "DONE (PASS, rc=0)" $(FORMAL)/free_ratio.log); \
	if [ $$status -ne 0 ] || [ $$passed -ne 1 ]; then tail -n 3 $(FORMAL)/free_ratio.log; echo "clear-proof-free-ratio: FAIL"; exit 1; fi; \
	echo "clear-proof-free-ratio: PASS"
