# =============================================================================
# eco2.mk : release 1.2 ECO, the FIFO clear on the scan chains
# =============================================================================

ECO2_GOAL          := $(.DEFAULT_GOAL)
ECO2               ?= build/eco2
ECO2_SRC           := $(ECO2)/src
ECO2_FLOW          := $(ECO2)/flow
ECO2_SOURCE_PATCH  ?= eco/eco2.patch
ECO2_DESCRIPTION   := $(ECO2_SRC)/design.json
ECO2_CONFIG        := signoff/lunette_dsk_eco2.toml
ECO2_SIGNOFF       := build/signoff/lunette_dsk_eco2

.PHONY: eco2-src

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The copy takes the committed sources, the patch of release 1.1 and then the
# patch of release 1.2, each hunk exactly and without fuzz
$(ECO2)/stamps/src.hash: FORCE
	@flow/stamp.sh $@ "$(ECO1_TREES)" $(ECO1_SOURCES) $(ECO1_SOURCE_PATCH) $(ECO2_SOURCE_PATCH) eco/design_copy.py

$(ECO2_DESCRIPTION): $(ECO2)/stamps/src.hash
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_SOURCES) $(ECO2_SRC)/
	cd $(ECO2_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO1_SOURCE_PATCH)) > /dev/null \
	    || { echo "$(ECO1_SOURCE_PATCH): does not apply to the committed sources"; exit 1; }
	cd $(ECO2_SRC) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(ECO2_SOURCE_PATCH)) \
	    || { echo "$(ECO2_SOURCE_PATCH): does not apply to the release 1.1 sources"; exit 1; }
	python3 eco/design_copy.py --copy $(ECO2_SRC) --trees $(ECO1_TREES)

eco2-src: $(ECO2_DESCRIPTION)

$(ECO2_SRC)/%: $(ECO2_DESCRIPTION) ;

# -----------------------------------------------------------------------------
# Settings of the own checks
# -----------------------------------------------------------------------------

ECO2_SCAN_CHAINS   ?= $(ECO2_FLOW)/eco/chains.rpt

ECO2_SIMULATION     = GATESIM_DIR=$(ECO2)/gatesim GATESIM_DESCRIPTION=$(ECO2_DESCRIPTION) \
                      GATESIM_RTL_DIR=$(ECO2_SRC)/rtl GATESIM_BENCH_DIR=$(ECO2_SRC)/tb \
                      GATESIM_MACROS=$(ECO2_SRC)/macros/fakeregfile_128x64.sv \
                      GATESIM_NETLIST=$(ECO2_FLOW)/synth/$(DESIGN).v GATESIM_ROUTED_NETLIST=$(ECO2_FLOW)/final/$(DESIGN).v
ECO2_LAYOUT_CHECK   = $(ECO2_SIMULATION) OWN_DIR=$(ECO2)/own OWN_FLOW=$(ECO2_FLOW) \
                      CLOCK_PARASITICS=$(ECO2_SIGNOFF)/parasitics SCAN_CHAINS=$(ECO2_SCAN_CHAINS) \
                      VT_OUTLINE=$(BUILD)/floorplan/outline.rpt VT_FLOORPLAN=$(BUILD)/floorplan/$(DESIGN).def \
                      MODE_SDC_PREFIX=constraints/$(DESIGN)_eco2_
ECO2_VIEWS          = HANDOFF_DIR=$(ECO2_FLOW)/handoff HANDOFF_FINAL=$(ECO2_FLOW)/final/$(DESIGN).odb \
                      HANDOFF_VIEWS=views/1.2 HANDOFF_TITLE='$(DESIGN) release 1.2' HANDOFF_MAKE='make eco2-handoff' \
                      VIEWS_REMOVAL_ARC='host_rst_n line_clk' MODE_SDC_PREFIX=constraints/$(DESIGN)_eco2_

# -----------------------------------------------------------------------------
# Own checks
# -----------------------------------------------------------------------------

ECO2_CHECKS        := release-checksums eco2-occ-gatesim eco2-occ-gatesim-routed eco2-reset-xsim eco2-clock-report \
                      eco2-vt-check eco2-scan-shift eco2-scan-capture eco2-views-check eco2-sdc-check eco2-pin-check \
                      eco2-clear-proof eco2-clear-case eco2-rtl-equivalence scan-capture-release-1.0 \
                      scan-capture-release-1.1

.PHONY: $(ECO2_CHECKS) eco2-handoff eco2-views eco2-feed-check eco2-signoff

eco2-occ-gatesim eco2-occ-gatesim-routed eco2-reset-xsim: eco2-%: $(ECO2_DESCRIPTION)
	$(MAKE) --no-print-directory $* $(ECO2_SIMULATION)

eco2-clock-report eco2-vt-check eco2-scan-shift eco2-scan-capture: eco2-%: $(ECO2_DESCRIPTION)
	$(MAKE) --no-print-directory $* $(ECO2_LAYOUT_CHECK)

eco2-views-check eco2-views-fault eco2-sdc-check: eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_VIEWS)

# -----------------------------------------------------------------------------
# Scan capture on the earlier releases
# -----------------------------------------------------------------------------

# Release 1.0 passes with the same macro shadow. Release 1.1 must fail in
# every resets-high pattern with the 16 registers of its clear loaded by no
# chain, which is the reason for release 1.2.
scan-capture-release-1.0:
	$(MAKE) --no-print-directory scan-capture OWN_DIR=$(ECO2)/release_1.0

scan-capture-release-1.1: $(ECO1_DESCRIPTION)
	mkdir -p $(ECO2)/release_1.1
	$(call own_fails,$(MAKE) --no-print-directory scan-capture $(ECO1_LAYOUT_CHECK) OWN_DIR=$(ECO2)/release_1.1, \
	    $(ECO2)/release_1.1/capture.log,^resets high +32 +32 +32$$)
	test "$$(grep -c '^loaded by no chain: u_fifo_clear\.' $(ECO2)/release_1.1/capture.log)" = 16 \
	    || { echo "scan-capture-release-1.1: the clear's 16 registers are not all named"; exit 1; }
	@echo "scan-capture-release-1.1: PASS, release 1.1 failed in every resets-high pattern"

# -----------------------------------------------------------------------------
# Checksums of the earlier releases
# -----------------------------------------------------------------------------

# The rebuilt DEFs of releases 1.0 and 1.1 must equal those that their
# release runs signed off
RELEASE_CHECKSUMS  := eco/release_checksums.sha256
CHECKSUM_FAULT     := $(ECO2)/checksum_fault

.PHONY: release-checksums release-checksums-fault

release-checksums:
	sha256sum --strict --check $(RELEASE_CHECKSUMS)

# One digit of the 1.0 checksum changed
release-checksums-fault:
	mkdir -p $(CHECKSUM_FAULT)
	awk 'NR == 1 { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) } { print }' \
	    $(RELEASE_CHECKSUMS) > $(CHECKSUM_FAULT)/changed.sha256
	$(call gatesim_changed,$(RELEASE_CHECKSUMS),$(CHECKSUM_FAULT)/changed.sha256)
	if sha256sum --strict --check $(CHECKSUM_FAULT)/changed.sha256 > $(CHECKSUM_FAULT)/changed.log 2>&1; then \
	    echo "release-checksums-fault: FAIL, the check passed a changed checksum"; exit 1; fi
	grep FAILED $(CHECKSUM_FAULT)/changed.log
	@echo "release-checksums-fault: PASS, the check failed on the changed checksum"

# -----------------------------------------------------------------------------
# Counterexample bench of the clear
# -----------------------------------------------------------------------------

ECO2_CLEAR_UNITS   := $(addprefix $(ECO2_SRC)/rtl/,$(CLEAR_CASE_UNITS) lunette_dsk_reset_sync.sv)

eco2-clear-case: $(ECO2_DESCRIPTION)
	rm -rf $(ECO2)/clear_case && mkdir -p $(ECO2)/clear_case
	verilator --binary --timing -Wno-fatal -j 2 --top-module lunette_dsk_clear_tb --Mdir $(ECO2)/clear_case/obj \
	    -o lunette_dsk_clear_tb $(ECO2_CLEAR_UNITS) $(ECO2_SRC)/macros/fakeregfile_128x64.sv \
	    $(ECO2_SRC)/tb/lunette_dsk_clear_tb.sv > $(ECO2)/clear_case/build.log 2>&1 \
	    || { tail -n 20 $(ECO2)/clear_case/build.log; exit 1; }
	@status=0; \
	for test in $(CLEAR_CASE_TESTS); do \
	    $(ECO2)/clear_case/obj/lunette_dsk_clear_tb +test=$$test > $(ECO2)/clear_case/$$test.log 2>&1; code=$$?; \
	    last=$$(grep -E "BENCH (PASS|FAIL)" $(ECO2)/clear_case/$$test.log | tail -n 1); \
	    grep -m 3 "BENCH FAIL" $(ECO2)/clear_case/$$test.log; \
	    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$test: PASS"; else echo "$$test: FAIL"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "eco2-clear-case: FAIL"; exit 1; fi; \
	echo "eco2-clear-case: PASS"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

ECO2_LEF           ?= $(ECO2_FLOW)/handoff/$(DESIGN).lef

eco2-handoff:
	$(MAKE) --no-print-directory handoff $(ECO2_VIEWS)

eco2-views:
	$(MAKE) --no-print-directory views $(ECO2_VIEWS)

# The top keeps the pins of release 1.0
eco2-pin-check:
	$(MAKE) --no-print-directory $(ECO2_LEF) $(ECO2_VIEWS)
	python3 flow/compare_pins.py --reference views/$(DESIGN).lef --candidate $(ECO2_LEF)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The ECO's feed points equal those of release 1.0
eco2-feed-check:
	$(MAKE) --no-print-directory feed-check SIGNOFF_CONFIG=$(ECO2_CONFIG)

# Every step runs, and the target fails if any failed
eco2-signoff:
	status=0; \
	$(OWN_MAKE) eco2-src || status=1; \
	$(OWN_MAKE) -j $(OWN_JOBS) eco2-layout || status=1; \
	$(OWN_MAKE) -j $(OWN_JOBS) eco2-handoff || status=1; \
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(ECO2_CHECKS); do \
	    $(OWN_MAKE) -j $(OWN_JOBS) $$check || status=1; \
	done; \
	exit $$status

# An include must not take the including Makefile's default target
.DEFAULT_GOAL      := $(ECO2_GOAL)
