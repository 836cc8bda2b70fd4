# =============================================================================
# skew_sweep.mk : skew rows of the specification swept in poppy
# =============================================================================

SKEW_SWEEP_DIR    ?= build/skew_sweep
SKEW_SWEEP_JOBS   ?= 4
SKEW_SWEEP_SEEDS  ?=
SKEW_SWEEP_FAULTS := $(SKEW_SWEEP_DIR)_faults

.PHONY: skew-sweep skew-sweep-fault

# -----------------------------------------------------------------------------
# Sweep
# -----------------------------------------------------------------------------

skew-sweep: $(GATESIM_CELLS)
	mkdir -p $(dir $(SKEW_SWEEP_DIR))
	python3 tools/skew_sweep.py --jobs $(SKEW_SWEEP_JOBS) --build $(GATESIM_DIR) --out $(SKEW_SWEEP_DIR) \
	    --seeds '$(SKEW_SWEEP_SEEDS)' > $(SKEW_SWEEP_DIR).txt 2>&1; status=$$?; cat $(SKEW_SWEEP_DIR).txt; exit $$status

# -----------------------------------------------------------------------------
# Faulty inputs
# -----------------------------------------------------------------------------

# 1 log: the sweep must end non-zero with a failed row
skew_sweep_failed = grep -E '^skew-sweep: [0-9]+ passed, [1-9][0-9]* failed$$' $(1) \
                    || { echo "$(1): the sweep did not fail"; exit 1; }

# A spread of 101 words given to skew_limit, and the read row moved up by one
# word in a copy of the table
skew-sweep-fault: $(GATESIM_CELLS)
	rm -rf $(SKEW_SWEEP_FAULTS) && mkdir -p $(SKEW_SWEEP_FAULTS)
	if python3 tools/skew_sweep.py --jobs $(SKEW_SWEEP_JOBS) --build $(GATESIM_DIR) --out $(SKEW_SWEEP_FAULTS)/wrong_run \
	    --points 101 --run skew_limit > $(SKEW_SWEEP_FAULTS)/wrong_run.log; then \
	    echo "skew-sweep-fault: FAIL, skew_limit passed at 101 words"; exit 1; fi
	$(call skew_sweep_failed,$(SKEW_SWEEP_FAULTS)/wrong_run.log)

	sed -e 's/^    (0,   100, "read"),$$/    (0,   101, "read"),/' -e 's/^    (101, 117, "restart"),$$/    (102, 117, "restart"),/' \
	    tools/skew_sweep.py > $(SKEW_SWEEP_FAULTS)/moved_row.py
	test "$$(diff tools/skew_sweep.py $(SKEW_SWEEP_FAULTS)/moved_row.py | grep -c '^>')" = 2 \
	    || { echo "$(SKEW_SWEEP_FAULTS)/moved_row.py: row not moved"; exit 1; }
	if python3 $(SKEW_SWEEP_FAULTS)/moved_row.py --jobs $(SKEW_SWEEP_JOBS) --build $(GATESIM_DIR) \
	    --out $(SKEW_SWEEP_FAULTS)/moved_row --points 100-102 > $(SKEW_SWEEP_FAULTS)/moved_row.log; then \
	    echo "skew-sweep-fault: FAIL, the sweep passed with the read row up to 101 words"; exit 1; fi
	$(call skew_sweep_failed,$(SKEW_SWEEP_FAULTS)/moved_row.log)
	@echo "skew-sweep-fault: PASS, the sweep failed on a wrong run and on a moved row"
