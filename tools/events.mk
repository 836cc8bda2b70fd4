# =============================================================================
# events.mk : one run of the events bench at RTL in poppy
# =============================================================================

# The sign-off runs the events bench as an extra bench. This target runs one
# of its runs alone, so that a planted fault can be shown to fail it:
#
#     make events-run EVENTS_TEST=line_load

EVENTS_GOAL       := $(.DEFAULT_GOAL)
EVENTS_DIR        ?= build/events
EVENTS_TEST       ?= line_load
EVENTS_SEED       ?= 1
EVENTS_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
EVENTS_SOURCES     = $(GATESIM_DIR)/cells/cells_R.v $(GATESIM_DIR)/cells/cells_SL.v macros/fakeregfile_128x64.sv \
                     $(EVENTS_RTL) tb/lunette_dsk_events_tb.sv

.PHONY: events-run

# Passes only on the run's last line BENCH PASS with the simulator's status 0.
# The run's verdict and its ERROR lines are printed either way.
events-run: $(GATESIM_CELLS)
	mkdir -p $(EVENTS_DIR)
	poppy sim -nospecify --threads 1 --build-threads 2 --seed $(EVENTS_SEED) --cache $(EVENTS_DIR)/cache \
	    --top lunette_dsk_events_tb $(EVENTS_SOURCES) +test=$(EVENTS_TEST) > $(EVENTS_DIR)/$(EVENTS_TEST).log 2>&1; \
	status=$$?; \
	grep -E '^(ERROR|NOTE|BENCH) ' $(EVENTS_DIR)/$(EVENTS_TEST).log | tail -n 16; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(EVENTS_DIR)/$(EVENTS_TEST).log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "events-run: FAIL, run $(EVENTS_TEST) (status $$status), see $(EVENTS_DIR)/$(EVENTS_TEST).log"; exit 1; fi; \
	echo "events-run: PASS, run $(EVENTS_TEST)"

# An include must not take the including Makefile's default target
.DEFAULT_GOAL     := $(EVENTS_GOAL)
