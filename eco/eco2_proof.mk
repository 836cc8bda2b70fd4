# =============================================================================
# eco2_proof.mk : release 1.2 proofs in functional mode
# =============================================================================

.PHONY: eco2-clear-handshake eco2-clear-proof eco2-clear-rule eco2-clear-pointer-fault \
        eco2-rtl-equivalence eco2-rtl-equivalence-fault

# -----------------------------------------------------------------------------
# Clear proof
# -----------------------------------------------------------------------------

# The harness of the copy holds test_mode low, so this is the proof of
# release 1.1 on the release 1.2 sources. Every task must end in a pass, and
# a time-out, an undecided task or a hung run fails.
ECO2_PROOF_DIR     := $(ECO2)/formal
ECO2_PROOF_WALL    ?= 900

eco2_proof = mkdir -p $(ECO2_PROOF_DIR) && \
    status=0; \
    ( cd $(ECO2_SRC) && timeout $(ECO2_PROOF_WALL) sby -f -j $(FORMAL_THREADS) \
        --prefix $(abspath $(ECO2_PROOF_DIR))/$(1) formal/$(or $(3),clear_proof).sby $(2) ) \
        > $(ECO2_PROOF_DIR)/$(1).log 2>&1 || status=$$?; \
    grep -E "failed assertion|returned|DONE|Elapsed clock" $(ECO2_PROOF_DIR)/$(1).log; \
    passed=$$(grep -c "DONE (PASS, rc=0)" $(ECO2_PROOF_DIR)/$(1).log); \
    if [ $$status -ne 0 ] || [ $$passed -ne $(words $(2)) ]; then \
        tail -n 3 $(ECO2_PROOF_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
    echo "$(1): PASS"

eco2-clear-handshake: $(ECO2_DESCRIPTION)
	@$(call eco2_proof,handshake,handshake short_reset)

ECO2_PROOF_TASKS    = $(shell sed -n '/^\[tasks\]/,/^\[options\]/s/^\([a-z_]*\).*/\1/p' $(ECO2_SRC)/formal/clear_proof.sby)

eco2-clear-proof: $(ECO2_DESCRIPTION)
	@test -n "$(ECO2_PROOF_TASKS)" || { echo "eco2-clear-proof: no tasks in the proof"; exit 1; }
	@$(call eco2_proof,clear,$(ECO2_PROOF_TASKS))

# One handshake property alone (PROPERTY), for the fault entries
eco2-clear-rule: $(ECO2_DESCRIPTION)
	@test -n "$(PROPERTY)" || { echo "eco2-clear-rule: PROPERTY is not set"; exit 1; }
	sed -e 's|^handshake: delete @pointers$$|&\nhandshake: select -assert-count 1 lunette_dsk_clear_harness/$(PROPERTY)\nhandshake: select -set others @handshake lunette_dsk_clear_harness/$(PROPERTY) %d\nhandshake: delete @others|' \
	    $(ECO2_SRC)/formal/clear_proof.sby > $(ECO2_SRC)/formal/clear_rule.sby
	@$(call eco2_proof,rule,handshake,clear_rule)

# The pointer tasks on a copy whose writes ignore the full flag. The check
# passes only if the overflow task fails.
ECO2_POINTER_FAULT := $(ECO2)/pointer_fault

eco2-clear-pointer-fault: $(ECO2_DESCRIPTION)
	rm -rf $(ECO2_POINTER_FAULT) && mkdir -p $(ECO2_POINTER_FAULT) && cp -r $(ECO2_SRC) $(ECO2_POINTER_FAULT)/src
	sed -i 's/^  assign write_accept = wr_en & ~full & ~clear_busy;$$/  assign write_accept = wr_en \& ~clear_busy;/' \
	    $(ECO2_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	! cmp -s $(ECO2_SRC)/rtl/lunette_dsk_fifo.sv $(ECO2_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	( cd $(ECO2_POINTER_FAULT)/src && timeout 1800 sby -f --prefix $(abspath $(ECO2_POINTER_FAULT))/proof \
	    formal/clear_proof.sby pointer_no_overflow ) > $(ECO2_POINTER_FAULT)/proof.log 2>&1; \
	grep -E "failed assertion|DONE" $(ECO2_POINTER_FAULT)/proof.log; \
	if grep -q "DONE (PASS" $(ECO2_POINTER_FAULT)/proof.log || \
	   ! grep -q "failed assertion lunette_dsk_clear_harness.no_overflow" $(ECO2_POINTER_FAULT)/proof.log; then \
	    echo "eco2-clear-pointer-fault: FAIL, the proof did not fail on the fault"; exit 1; fi
	@echo "eco2-clear-pointer-fault: PASS, the proof failed on the fault"

# -----------------------------------------------------------------------------
# Equivalence with release 1.1
# -----------------------------------------------------------------------------

# The whole top of release 1.2 against release 1.1, both with test_mode and
# scan_en held low. Kit cells and register files are cut out and matched by
# instance name. Every compared point must be proved, and an undecided point,
# a register that changed its clock or a crash fails.
ECO2_REFERENCE        := $(ECO2)/reference
ECO2_EQUIVALENCE      := $(ECO2)/equivalence
ECO2_EQUIVALENCE_WALL ?= 300

# Release 1.1 sources, made as the release 1.1 copy is
$(ECO2_REFERENCE)/design.json: $(ECO2)/stamps/src.hash
	rm -rf $(ECO2_REFERENCE)
	mkdir -p $(ECO2_REFERENCE)
	cp --parents $(ECO1_SOURCES) $(ECO2_REFERENCE)/
	cd $(ECO2_REFERENCE) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO1_SOURCE_PATCH)) > /dev/null \
	    || { echo "$(ECO1_SOURCE_PATCH): does not apply to the committed sources"; exit 1; }

# Run in $(1) on the revised sources in $(2)
rtl_equivalence = rm -rf $(1) && mkdir -p $(1) && \
    status=0; \
    ( cd $(1) && EQUIVALENCE_REFERENCE=$(abspath $(ECO2_REFERENCE)) EQUIVALENCE_REVISED=$(abspath $(2)) \
        timeout $(ECO2_EQUIVALENCE_WALL) yosys -c $(abspath $(ECO2_SRC))/formal/rtl_equivalence.tcl ) \
        > $(1)/equivalence.log 2>&1 || status=$$?; \
    grep -E "clock_domains: |^ERROR|are proven and|Equivalence successfully proven" $(1)/equivalence.log

eco2-rtl-equivalence: $(ECO2_DESCRIPTION) $(ECO2_REFERENCE)/design.json
	@$(call rtl_equivalence,$(ECO2_EQUIVALENCE),$(ECO2_SRC)); \
	if [ $$status -ne 0 ] || ! grep -q "Equivalence successfully proven" $(ECO2_EQUIVALENCE)/equivalence.log; then \
	    tail -n 3 $(ECO2_EQUIVALENCE)/equivalence.log; echo "eco2-rtl-equivalence: FAIL"; exit 1; fi; \
	echo "eco2-rtl-equivalence: PASS"

# Three bad copies of release 1.2, each of which must fail: the reset
# synchronizers bypassed in functional mode, valid no longer dropped on a
# discard in the crossbar, and the read enable of each FIFO moved to the line
# clock. The last is seen only by the clock check.
ECO2_EQUIVALENCE_FAULT := $(ECO2)/equivalence_fault

eco2_equivalence_copy = rm -rf $(ECO2_EQUIVALENCE_FAULT)/$(1) && mkdir -p $(ECO2_EQUIVALENCE_FAULT)/$(1) && \
    cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/macros $(ECO2_SRC)/design.json $(ECO2_EQUIVALENCE_FAULT)/$(1)/ && \
    perl -0pi -e '$(3)' $(ECO2_EQUIVALENCE_FAULT)/$(1)/rtl/$(2) && \
    ! cmp -s $(ECO2_SRC)/rtl/$(2) $(ECO2_EQUIVALENCE_FAULT)/$(1)/rtl/$(2)

eco2_equivalence_fails = $(call rtl_equivalence,$(ECO2_EQUIVALENCE_FAULT)/$(1)/run,$(ECO2_EQUIVALENCE_FAULT)/$(1)); \
    if [ $$status -eq 0 ] || ! grep -qE "$(2)" $(ECO2_EQUIVALENCE_FAULT)/$(1)/run/equivalence.log; then \
        echo "eco2-rtl-equivalence-fault: FAIL, $(1) was not caught"; exit 1; fi

ECO2_BYPASS_EDIT      := s/test_mode \? rst_n : stage2_q/test_mode ? stage2_q : rst_n/
ECO2_DISCARD_EDIT     := s/host_valid_q <= crossbar_valid_q & ~discard;/host_valid_q <= crossbar_valid_q;/
ECO2_CLOCK_EDIT       := s/posedge host_clk\) begin\n    read_enable_q /posedge line_clk) begin\n    read_enable_q /

eco2-rtl-equivalence-fault: $(ECO2_DESCRIPTION) $(ECO2_REFERENCE)/design.json
	$(call eco2_equivalence_copy,bypass,lunette_dsk_reset_sync.sv,$(ECO2_BYPASS_EDIT))
	$(call eco2_equivalence_copy,discard,lunette_dsk_crossbar.sv,$(ECO2_DISCARD_EDIT))
	$(call eco2_equivalence_copy,clock,lunette_dsk_fifo.sv,$(ECO2_CLOCK_EDIT))
	@$(call eco2_equivalence_fails,bypass,Found [0-9]+ unproven)
	@$(call eco2_equivalence_fails,discard,Found [0-9]+ unproven)
	@$(call eco2_equivalence_fails,clock,clock_domains: .*read_enable_q.*clocked by)
	@echo "eco2-rtl-equivalence-fault: PASS, the three bad copies failed"
