# =============================================================================
# eco1.mk : release 1.1 ECO of the FIFO clear handshake
# =============================================================================

ECO1_GOAL          := $(.DEFAULT_GOAL)
ECO1               := build/eco1
ECO1_SRC           := $(ECO1)/src
ECO1_FLOW          := $(ECO1)/flow
ECO1_SOURCE_PATCH  ?= eco/eco1.patch
ECO1_DESCRIPTION   := $(ECO1_SRC)/design.json
ECO1_CONFIG        := signoff/lunette_dsk_eco1.toml
ECO1_SIGNOFF       := build/signoff/lunette_dsk_eco1

.PHONY: eco1-src eco1-handoff eco1-views eco1-views-fault eco1-pin-check eco1-pin-fault eco1-feed-check eco1-signoff

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen sources stay as committed, and the patch is applied to a copy.
# Python caches are left out, since the model tests write them into tests/.
ECO1_TREES         := rtl tb formal tests macros model
ECO1_SOURCES       := design.json $(sort $(shell find $(ECO1_TREES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

$(ECO1)/stamps/src.hash: FORCE
	@flow/stamp.sh $@ "$(ECO1_TREES)" $(ECO1_SOURCES) $(ECO1_SOURCE_PATCH) eco/design_copy.py

# Every hunk must apply exactly, without fuzz
$(ECO1_DESCRIPTION): $(ECO1)/stamps/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO1_SRC)/
	cd $(ECO1_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO1_SOURCE_PATCH)) \
	    || { echo "$(ECO1_SOURCE_PATCH): does not apply to the committed sources"; exit 1; }
	python3 eco/design_copy.py --copy $(ECO1_SRC) --trees $(ECO1_TREES)

eco1-src: $(ECO1_DESCRIPTION)

# Every file of the copy is made with its description, so a stage that names
# the copy's sources has them from a clean checkout on
$(ECO1_SRC)/%: $(ECO1_DESCRIPTION) ;

# -----------------------------------------------------------------------------
# Settings of the own checks
# -----------------------------------------------------------------------------

# The ECO keeps the floorplan of release 1.0, so the starting utilization is
# read there. The layout stage writes the chains as it has rewired them.
ECO1_SCAN_CHAINS   ?= $(ECO1_FLOW)/eco/chains.rpt

ECO1_SIMULATION     = GATESIM_DIR=$(ECO1)/gatesim GATESIM_DESCRIPTION=$(ECO1_DESCRIPTION) \
                      GATESIM_RTL_DIR=$(ECO1_SRC)/rtl GATESIM_BENCH_DIR=$(ECO1_SRC)/tb \
                      GATESIM_MACROS=$(ECO1_SRC)/macros/fakeregfile_128x64.sv \
                      GATESIM_NETLIST=$(ECO1_FLOW)/synth/$(DESIGN).v GATESIM_ROUTED_NETLIST=$(ECO1_FLOW)/final/$(DESIGN).v
ECO1_LAYOUT_CHECK   = $(ECO1_SIMULATION) OWN_DIR=$(ECO1)/own OWN_FLOW=$(ECO1_FLOW) \
                      CLOCK_PARASITICS=$(ECO1_SIGNOFF)/parasitics SCAN_CHAINS=$(ECO1_SCAN_CHAINS) \
                      VT_OUTLINE=$(BUILD)/floorplan/outline.rpt VT_FLOORPLAN=$(BUILD)/floorplan/$(DESIGN).def
ECO1_VIEWS          = HANDOFF_DIR=$(ECO1_FLOW)/handoff HANDOFF_FINAL=$(ECO1_FLOW)/final/$(DESIGN).odb \
                      HANDOFF_VIEWS=views/1.1 HANDOFF_TITLE='$(DESIGN) release 1.1' HANDOFF_MAKE='make eco1-handoff' \
                      VIEWS_REMOVAL_ARC='host_rst_n line_clk'
ECO1_PROOF          = FORMAL_ROOT=$(ECO1_SRC) FORMAL=$(ECO1)/formal

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

ECO1_CHECKS        := eco1-occ-gatesim eco1-occ-gatesim-routed eco1-reset-xsim eco1-clock-report eco1-vt-check \
                      eco1-scan-shift eco1-views-check eco1-sdc-check eco1-clear-proof eco1-clear-case eco1-pin-check

.PHONY: $(ECO1_CHECKS)

eco1-occ-gatesim eco1-occ-gatesim-routed eco1-reset-xsim: eco1-%: $(ECO1_DESCRIPTION)
	$(MAKE) --no-print-directory $* $(ECO1_SIMULATION)

eco1-clock-report eco1-vt-check eco1-scan-shift: eco1-%: $(ECO1_DESCRIPTION)
	$(MAKE) --no-print-directory $* $(ECO1_LAYOUT_CHECK)

eco1-views-check eco1-views-fault eco1-sdc-check: eco1-%:
	$(MAKE) --no-print-directory $* $(ECO1_VIEWS)

# The copy's own proof of the clear, run inside the copy. Every task must end
# in a pass, and a time-out, an undecided task or a hung run fails. The
# handshake tasks alone serve the faults, which break the handshake's rules.
ECO1_PROOF_DIR     := $(ECO1)/formal
ECO1_PROOF_WALL    ?= 9000

eco1_proof = mkdir -p $(ECO1_PROOF_DIR) && \
    status=0; \
    ( cd $(ECO1_SRC) && timeout $(ECO1_PROOF_WALL) sby -f -j $(FORMAL_THREADS) \
        --prefix $(abspath $(ECO1_PROOF_DIR))/$(1) formal/$(or $(3),clear_proof).sby $(2) ) \
        > $(ECO1_PROOF_DIR)/$(1).log 2>&1 || status=$$?; \
    grep -E "failed assertion|returned|DONE|Elapsed clock" $(ECO1_PROOF_DIR)/$(1).log; \
    passed=$$(grep -c "DONE (PASS, rc=0)" $(ECO1_PROOF_DIR)/$(1).log); \
    if [ $$status -ne 0 ] || [ $$passed -ne $(words $(2)) ]; then \
        tail -n 3 $(ECO1_PROOF_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
    echo "$(1): PASS"

eco1-clear-handshake: $(ECO1_DESCRIPTION)
	@$(call eco1_proof,handshake,handshake short_reset)

# Every task of the proof: the two handshake tasks and one task for each
# pointer property
ECO1_PROOF_TASKS    = $(shell sed -n '/^\[tasks\]/,/^\[options\]/s/^\([a-z_]*\).*/\1/p' $(ECO1_SRC)/formal/clear_proof.sby)

eco1-clear-proof: $(ECO1_DESCRIPTION)
	@test -n "$(ECO1_PROOF_TASKS)" || { echo "eco1-clear-proof: no tasks in the proof"; exit 1; }
	@$(call eco1_proof,clear,$(ECO1_PROOF_TASKS))

# One handshake property alone (PROPERTY), for the fault entries. With all
# of them the proof reports whichever failing property it reaches first,
# which was seen to vary from run to run.
eco1-clear-rule: $(ECO1_DESCRIPTION)
	@test -n "$(PROPERTY)" || { echo "eco1-clear-rule: PROPERTY is not set"; exit 1; }
	sed -e 's|^handshake: delete @pointers$$|&\nhandshake: select -assert-count 1 lunette_dsk_clear_harness/$(PROPERTY)\nhandshake: select -set others @handshake lunette_dsk_clear_harness/$(PROPERTY) %d\nhandshake: delete @others|' \
	    $(ECO1_SRC)/formal/clear_proof.sby > $(ECO1_SRC)/formal/clear_rule.sby
	@$(call eco1_proof,rule,handshake,clear_rule)

# The pointer tasks on a copy whose writes ignore the full flag. The check
# passes only if the overflow task fails.
ECO1_POINTER_FAULT := $(ECO1)/pointer_fault

eco1-clear-pointer-fault: $(ECO1_DESCRIPTION)
	rm -rf $(ECO1_POINTER_FAULT) && mkdir -p $(ECO1_POINTER_FAULT) && cp -r $(ECO1_SRC) $(ECO1_POINTER_FAULT)/src
	sed -i 's/^  assign write_accept = wr_en & ~full & ~clear_busy;$$/  assign write_accept = wr_en \& ~clear_busy;/' \
	    $(ECO1_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	! cmp -s $(ECO1_SRC)/rtl/lunette_dsk_fifo.sv $(ECO1_POINTER_FAULT)/src/rtl/lunette_dsk_fifo.sv
	( cd $(ECO1_POINTER_FAULT)/src && timeout 1800 sby -f --prefix $(abspath $(ECO1_POINTER_FAULT))/proof \
	    formal/clear_proof.sby pointer_no_overflow ) > $(ECO1_POINTER_FAULT)/proof.log 2>&1; \
	grep -E "failed assertion|DONE" $(ECO1_POINTER_FAULT)/proof.log; \
	if grep -q "DONE (PASS" $(ECO1_POINTER_FAULT)/proof.log || \
	   ! grep -q "failed assertion lunette_dsk_clear_harness.no_overflow" $(ECO1_POINTER_FAULT)/proof.log; then \
	    echo "eco1-clear-pointer-fault: FAIL, the proof did not fail on the fault"; exit 1; fi
	@echo "eco1-clear-pointer-fault: PASS, the proof failed on the fault"

.PHONY: eco1-clear-pointer-fault

# -----------------------------------------------------------------------------
# Counterexample bench of the clear
# -----------------------------------------------------------------------------

# The bench of the clear and one FIFO comes with the patch. It replays the
# counterexample of the release 1.0 free-ratio proof, so it fails on the
# frozen RTL, which stays a listed miss of release 1.0, and passes on the
# patched RTL.
CLEAR_CASE_TESTS   := counterexample ratio_sweep
CLEAR_CASE_UNITS   := lunette_dsk_pkg.sv lunette_dsk_sync.sv lunette_dsk_sram.sv lunette_dsk_fifo.sv lunette_dsk_fifo_clear.sv

# Build and run: $(1) output folder, $(2) RTL folder, $(3) further RTL files
clear_case = rm -rf $(1) && mkdir -p $(1) && \
    verilator --binary --timing -Wno-fatal -j 2 --top-module lunette_dsk_clear_tb --Mdir $(1)/obj \
        -o lunette_dsk_clear_tb $(addprefix $(2)/,$(CLEAR_CASE_UNITS)) $(3) $(ECO1_SRC)/macros/fakeregfile_128x64.sv \
        $(ECO1_SRC)/tb/lunette_dsk_clear_tb.sv > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }; \
    status=0; \
    for test in $(CLEAR_CASE_TESTS); do \
        $(1)/obj/lunette_dsk_clear_tb +test=$$test > $(1)/$$test.log 2>&1; code=$$?; \
        last=$$(grep -E "BENCH (PASS|FAIL)" $(1)/$$test.log | tail -n 1); \
        grep -m 3 "BENCH FAIL" $(1)/$$test.log; \
        if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$test: PASS"; else echo "$$test: FAIL"; status=1; fi; \
    done; \
    exit $$status

.PHONY: eco1-clear-handshake eco1-clear-rule eco1-clear-case clear-case-release-1.0

eco1-clear-case: $(ECO1_DESCRIPTION)
	@( $(call clear_case,$(ECO1)/clear_case,$(ECO1_SRC)/rtl,$(ECO1_SRC)/rtl/lunette_dsk_reset_sync.sv) ) \
	    && echo "eco1-clear-case: PASS" || { echo "eco1-clear-case: FAIL"; exit 1; }

# Listed miss of release 1.0, which fails by design
clear-case-release-1.0: $(ECO1_DESCRIPTION)
	@( $(call clear_case,$(ECO1)/clear_case_release,rtl,) ) \
	    && echo "clear-case-release-1.0: PASS" || { echo "clear-case-release-1.0: FAIL"; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

ECO1_LEF           ?= $(ECO1_FLOW)/handoff/$(DESIGN).lef
ECO1_PIN_FAULT     := $(ECO1)/pin_fault

eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_VIEWS)

eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_VIEWS)

# The top keeps the pins of release 1.0
eco1-pin-check:
	$(MAKE) --no-print-directory $(ECO1_LEF) $(ECO1_VIEWS)
	python3 flow/compare_pins.py --reference views/$(DESIGN).lef --candidate $(ECO1_LEF)

# host_data[0] of the release 1.0 abstract moved up by one M4 track
eco1-pin-fault:
	mkdir -p $(ECO1_PIN_FAULT)
	awk '$$1 == "PIN" { inside = ($$2 == "host_data[0]") } \
	     inside && $$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print }' \
	    views/$(DESIGN).lef > $(ECO1_PIN_FAULT)/moved.lef
	$(call gatesim_changed,views/$(DESIGN).lef,$(ECO1_PIN_FAULT)/moved.lef)
	$(call views_fails,python3 flow/compare_pins.py --reference views/$(DESIGN).lef \
	    --candidate $(ECO1_PIN_FAULT)/moved.lef,$(ECO1_PIN_FAULT)/moved.log,^FAIL pin host_data\[0\]: )
	@echo "eco1-pin-fault: PASS, the check failed on the moved pin"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The ECO's feed points equal those of release 1.0
eco1-feed-check:
	$(MAKE) --no-print-directory feed-check SIGNOFF_CONFIG=$(ECO1_CONFIG)

# Every step runs, and the target fails if any failed
eco1-signoff:
	status=0; \
	$(OWN_MAKE) eco1-src || status=1; \
	$(OWN_MAKE) -j $(OWN_JOBS) eco1-layout || status=1; \
	$(OWN_MAKE) -j $(OWN_JOBS) eco1-handoff || status=1; \
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO1_CHECKS); do \
	    $(OWN_MAKE) -j $(OWN_JOBS) $$check || status=1; \
	done; \
	exit $$status

# An include must not take the including Makefile's default target
.DEFAULT_GOAL      := $(ECO1_GOAL)
