# =============================================================================
# Makefile : synthesis, layout and sign-off of the block
# =============================================================================

DESIGN        := lunette_dsk
THREADS       ?= 8
BUILD         ?= build/flow
PACKAGE       ?= rtl/$(DESIGN)_pkg.sv
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
SDC           := constraints/$(DESIGN)_flow.sdc
RTL           := $(patsubst rtl/$(DESIGN)_pkg.sv,$(PACKAGE),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

include tools/tools.mk

export DESIGN THREADS PLATFORM_DIR
export RTL_FILES   := $(RTL)
export SDC_FILE    := $(SDC)

STAMPS        := $(BUILD)/stamps
NETLIST       := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN     := $(BUILD)/floorplan/$(DESIGN).odb
SCAN          := $(BUILD)/scan/$(DESIGN).odb
PLACE         := $(BUILD)/place/$(DESIGN).odb
GATE          := $(BUILD)/place/gate.rpt
CHECK         := $(BUILD)/place/check_floorplan.rpt
CLOCK_TRIAL   := $(BUILD)/clock_trial/$(DESIGN).odb
PICTURE       := $(BUILD)/place/$(DESIGN).png
STITCH        := $(BUILD)/stitch/$(DESIGN).odb
CTS           := $(BUILD)/cts/$(DESIGN).odb
GLOBAL_ROUTE  := $(BUILD)/global_route/$(DESIGN).odb
ROUTE         := $(BUILD)/route/$(DESIGN).odb
ECO           := $(BUILD)/eco/$(DESIGN).odb
FINAL         := $(BUILD)/final/$(DESIGN).odb
GDS           := $(BUILD)/final/$(DESIGN).gds
ROUTED_PICTURE := $(BUILD)/final/$(DESIGN).png
GDS_ALLOW_EMPTY := fakeregfile_.*

SDC_FILES     := $(sort $(SDC) $(wildcard constraints/*.sdc))
LAYOUT_INPUTS := tools/tools.mk flow/setup.tcl $(SDC_FILES)
LAYOUT_STAMP   = $(LAYOUT_VERSION) threads=$(THREADS)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan place gate check clock_trial picture ci-flow FORCE
.PHONY: stitch cts global_route route eco final gds routed_picture layout

all: place gate check clock_trial picture

ci-flow: gate check

synth:       $(NETLIST)
floorplan:   $(FLOORPLAN)
scan:        $(SCAN)
place:       $(PLACE)
gate:        $(GATE)
check:       $(CHECK)
clock_trial: $(CLOCK_TRIAL)
picture:     $(PICTURE)
stitch:      $(STITCH)
cts:         $(CTS)
global_route: $(GLOBAL_ROUTE)
route:       $(ROUTE)
eco:         $(ECO)
final:       $(FINAL)
gds:         $(GDS)
routed_picture: $(ROUTED_PICTURE)
layout:      $(GDS) $(ROUTED_PICTURE)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# Each stage reruns only when the hash of its inputs changes
$(STAMPS)/synth.hash: FORCE
	@flow/stamp.sh $@ "$(SYNTHESIS_VERSION)" tools/tools.mk $(SYNTHESIS_SCRIPT) $(RTL) $(SDC_FILES)

$(NETLIST): $(STAMPS)/synth.hash
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

$(STAMPS)/floorplan.hash: $(NETLIST) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(NETLIST) flow/units.tcl flow/floorplan.tcl flow/power.tcl

$(FLOORPLAN): $(STAMPS)/floorplan.hash
	mkdir -p $(@D)
	NETLIST=$(NETLIST) STAGE_DIR=$(@D) $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

$(STAMPS)/scan.hash: $(FLOORPLAN) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(FLOORPLAN:.odb=.def) flow/units.tcl flow/scan.tcl

$(SCAN): $(STAMPS)/scan.hash
	mkdir -p $(@D)
	FLOORPLAN_DB=$(FLOORPLAN) STAGE_DIR=$(@D) $(call layout,flow/scan.tcl,$(@D)/scan.log)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

$(STAMPS)/place.hash: $(SCAN) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(SCAN:.odb=.def) flow/place.tcl

$(PLACE): $(STAMPS)/place.hash
	mkdir -p $(@D)
	SCAN_DB=$(SCAN) STAGE_DIR=$(@D) $(call layout,flow/place.tcl,$(@D)/place.log)

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

$(STAMPS)/stitch.hash: $(PLACE) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(PLACE:.odb=.def) flow/stitch.tcl

$(STITCH): $(STAMPS)/stitch.hash
	mkdir -p $(@D)
	PLACE_DB=$(PLACE) STAGE_DIR=$(@D) $(call layout,flow/stitch.tcl,$(@D)/stitch.log)

# -----------------------------------------------------------------------------
# Clock trees and timing repair
# -----------------------------------------------------------------------------

$(STAMPS)/cts.hash: $(STITCH) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP) $(CTS_ARGS)" $(LAYOUT_INPUTS) $(STITCH:.odb=.def) \
	    flow/corners.tcl flow/sram_clocks.tcl flow/reports.tcl flow/cts.tcl

$(CTS): $(STAMPS)/cts.hash
	mkdir -p $(@D)
	STITCH_DB=$(STITCH) STAGE_DIR=$(@D) $(call layout,flow/cts.tcl,$(@D)/cts.log)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

$(STAMPS)/global_route.hash: $(CTS) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(CTS:.odb=.def) \
	    flow/corners.tcl flow/reports.tcl flow/routing.tcl flow/global_route.tcl

$(GLOBAL_ROUTE): $(STAMPS)/global_route.hash
	mkdir -p $(@D)
	CTS_DB=$(CTS) STAGE_DIR=$(@D) $(call layout,flow/global_route.tcl,$(@D)/global_route.log)

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

$(STAMPS)/route.hash: $(GLOBAL_ROUTE) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(GLOBAL_ROUTE:.odb=.def) \
	    flow/corners.tcl flow/routing.tcl flow/route.tcl

$(ROUTE): $(STAMPS)/route.hash
	mkdir -p $(@D)
	GLOBAL_ROUTE_DB=$(GLOBAL_ROUTE) STAGE_DIR=$(@D) $(call layout,flow/route.tcl,$(@D)/route.log)

# -----------------------------------------------------------------------------
# Repair on the routed block
# -----------------------------------------------------------------------------

$(STAMPS)/eco.hash: $(ROUTE) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(ROUTE:.odb=.def) \
	    flow/corners.tcl flow/reports.tcl flow/routing.tcl flow/eco.tcl

$(ECO): $(STAMPS)/eco.hash
	mkdir -p $(@D)
	ROUTE_DB=$(ROUTE) STAGE_DIR=$(@D) $(call layout,flow/eco.tcl,$(@D)/eco.log)

# The README's picture, the routed picture reduced to 16 colours
.PHONY: readme-picture
readme-picture: $(ROUTED_PICTURE)
	convert $(ROUTED_PICTURE) -colors 16 -strip doc/images/$(DESIGN)_routed.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

$(STAMPS)/final.hash: $(ECO) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(ECO:.odb=.def) \
	    flow/corners.tcl flow/reports.tcl flow/final.tcl

$(FINAL): $(STAMPS)/final.hash
	mkdir -p $(@D)
	ROUTE_DB=$(ECO) STAGE_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)

# The SRAMs have no layout in the kit and stay empty cells
$(STAMPS)/gds.hash: $(FINAL) FORCE
	@flow/stamp.sh $@ "$(GDS_ALLOW_EMPTY)" $(FINAL:.odb=.def) flow/gds.py

$(GDS): $(STAMPS)/gds.hash
	klayout -zz -r flow/gds.py -rd in_def=$(FINAL:.odb=.def) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd design=$(DESIGN) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(@D)/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/gds.log; exit 1; }

$(STAMPS)/routed_picture.hash: $(FINAL) FORCE
	@flow/stamp.sh $@ "" $(FINAL:.odb=.def) flow/routed_picture.tcl

$(ROUTED_PICTURE): $(STAMPS)/routed_picture.hash
	DEF_FILE=$(FINAL:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/routed_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# Views for the top, from the final database. The LEF and the two Liberty
# views are small and are kept in views/2.2 as well, where sign-off compares
# them with the ones built here. The views of releases 1.0 to 2.1 stay in
# views/, views/1.1, views/1.2, views/2.0 and views/2.1.
HANDOFF_DIR   ?= $(BUILD)/handoff
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_VIEWS ?= views/2.2
HANDOFF_TITLE ?= $(DESIGN) release 2.2
HANDOFF_MAKE  ?= make handoff
MODE_SDC_PREFIX ?= constraints/$(DESIGN)_
HANDOFF_MODES := func shift capture
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_ss.sdc $(HANDOFF_DIR)/$(DESIGN)_$(mode)_ff.sdc)
HANDOFF_MODEL := $(HANDOFF_DIR)/model_func_ss.sdc $(HANDOFF_DIR)/model_func_ff.sdc
HANDOFF_LIB   := $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(HANDOFF_DIR)/$(DESIGN)_ff.lib
HANDOFF_LEF   := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_FILES := $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN)_nofill.v \
                 $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN)_ss.spef $(HANDOFF_DIR)/$(DESIGN)_ff.spef
PHYSICAL_CELLS := (FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)

.PHONY: handoff views

handoff: $(HANDOFF_FILES)

# One session for each mode and corner, because the mode's case analysis
# decides which registers each clock reaches, and so the mean arrival in its
# budgets, and the register nearest that mean depends on what the session
# holds. Each session reads the routed netlist as a top does, with the timer
# of the own SDC check (sdc_mode and sdc_corner are those of flow/handoff.mk).
KIT_LEF := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
$(HANDOFF_DIR)/liberty_%.txt: flow/kit_libraries.py
	mkdir -p $(HANDOFF_DIR)
	python3 flow/kit_libraries.py --platform $(PLATFORM_DIR) --corner $* --folder $(HANDOFF_DIR)/liberty_$* > $@.tmp
	mv $@.tmp $@

$(HANDOFF_SDC): $(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_nofill.v $(HANDOFF_FINAL) \
                $(HANDOFF_DIR)/liberty_ss.txt $(HANDOFF_DIR)/liberty_ff.txt flow/handoff_sdc.tcl $(SDC_FILES)
	SPEF_FILE=$(HANDOFF_FINAL:.odb=.spef) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NETLIST=$< \
	    MODE=$(call sdc_mode,$*) CORNER=$(call sdc_corner,$*) MODE_SDC=$(MODE_SDC_PREFIX)$(call sdc_mode,$*).sdc \
	    HANDOFF_LIBERTY="$$(cat $(HANDOFF_DIR)/liberty_$(call sdc_corner,$*).txt)" HANDOFF_LEF="$(KIT_LEF)" \
	    openroad -no_init -no_splash -threads 1 -exit -log $(HANDOFF_DIR)/handoff_sdc_$*.log flow/handoff_sdc.tcl > /dev/null \
	    || { tail -n 20 $(HANDOFF_DIR)/handoff_sdc_$*.log; exit 1; }

# The timing views are written without the port drivers, which would count
# the driving cell of each clock port into every arc
$(HANDOFF_MODEL): $(HANDOFF_DIR)/model_func_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_func_%.sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_FINAL) $(HANDOFF_DIR)/model_func_%.sdc flow/timing_model.tcl
	FINAL_DB=$(HANDOFF_FINAL) SPEF_FILE=$(HANDOFF_FINAL:.odb=.spef) HANDOFF_DIR=$(HANDOFF_DIR) CORNER=$(shell echo $* | tr a-z A-Z) \
	    MODEL_SDC=$(HANDOFF_DIR)/model_func_$*.sdc $(call layout,flow/timing_model.tcl,$(HANDOFF_DIR)/timing_model_$*.log)
	sed -i '1s#^/\*.*\*/$$#/* Timing model of $(HANDOFF_TITLE) at $*, generated by flow/timing_model.tcl ($(HANDOFF_MAKE)) */#' $@

$(HANDOFF_LEF) $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(HANDOFF_FINAL) flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	FINAL_DB=$(HANDOFF_FINAL) HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/handoff.log)
	sed -i '1s|^#.*$$|# Abstract of $(HANDOFF_TITLE), generated by flow/handoff.tcl ($(HANDOFF_MAKE))|' $(HANDOFF_LEF)

$(HANDOFF_DIR)/$(DESIGN)_nofill.v: $(HANDOFF_DIR)/$(DESIGN).v
	grep -Ev '^ +$(PHYSICAL_CELLS) ' $< > $@

# The kit has one set of extraction rules, so both corners share the wires
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(HANDOFF_FINAL)
	cp $(HANDOFF_FINAL:.odb=.spef) $@

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FINAL:.odb=.gds)
	cp $< $@

# Committed copies of the small views
views: $(HANDOFF_LEF) $(HANDOFF_LIB)
	mkdir -p $(HANDOFF_VIEWS)
	cp $^ $(HANDOFF_VIEWS)/

# The top keeps the pins of release 1.0
PIN_FAULT     := $(HANDOFF_DIR)/pin_fault

.PHONY: lef-pin-check lef-pin-fault

lef-pin-check: $(HANDOFF_LEF)
	python3 flow/compare_pins.py --reference views/$(DESIGN).lef --candidate $(HANDOFF_LEF)

# host_data[0] of the release 1.0 abstract moved up by one M4 track
lef-pin-fault:
	mkdir -p $(PIN_FAULT)
	awk '$$1 == "PIN" { inside = ($$2 == "host_data[0]") } \
	     inside && $$1 == "RECT" && !moved { $$3 += 0.048; $$5 += 0.048; moved = 1 } { print }' \
	    views/$(DESIGN).lef > $(PIN_FAULT)/moved.lef
	$(call gatesim_changed,views/$(DESIGN).lef,$(PIN_FAULT)/moved.lef)
	$(call views_fails,python3 flow/compare_pins.py --reference views/$(DESIGN).lef \
	    --candidate $(PIN_FAULT)/moved.lef,$(PIN_FAULT)/moved.log,^FAIL pin host_data\[0\]: )
	@echo "lef-pin-fault: PASS, the check failed on the moved pin"

# -----------------------------------------------------------------------------
# Supply feed points and static drop
# -----------------------------------------------------------------------------

# The top's M8 straps, as the integration notes give them: width, pitch on
# each net, and the first strap of each net above the block's origin (um)
FEED_WIDTH    := 1.6
FEED_PITCH    := 5.4
FEED_VDD      := 2.0
FEED_VSS      := 4.7
FEED          := $(BUILD)/ir/feed.csv
IR_REPORT     := $(BUILD)/ir/ir.rpt
FEED_ARGS      = --pitch $(FEED_PITCH) --width $(FEED_WIDTH) --vdd $(FEED_VDD) --vss $(FEED_VSS)

.PHONY: feed-check feed-points ir

$(FEED): $(FLOORPLAN) flow/feed_points.py
	mkdir -p $(@D)
	python3 flow/feed_points.py --def $(FLOORPLAN:.odb=.def) $(FEED_ARGS) --csv $@

# The sign-off configuration holds the same points
feed-check: $(FLOORPLAN)
	python3 flow/feed_points.py --def $(FLOORPLAN:.odb=.def) $(FEED_ARGS) --config $(SIGNOFF_CONFIG)
	python3 flow/feed_points.py --notes doc/integration.rst $(FEED_ARGS)

feed-points: $(FLOORPLAN)
	python3 flow/feed_points.py --def $(FLOORPLAN:.odb=.def) $(FEED_ARGS) --config $(SIGNOFF_CONFIG) --write

# Static drop on the globally routed block, with the clock trees in place.
# The layout tool sets no instance power, so OpenROAD reads the DEF.
$(STAMPS)/ir.hash: $(GLOBAL_ROUTE) $(FEED) FORCE
	@flow/stamp.sh $@ "" $(GLOBAL_ROUTE:.odb=.def) $(FEED) $(SDC_FILES) flow/setup.tcl flow/ir.tcl flow/drop_map.py

$(IR_REPORT): $(STAMPS)/ir.hash
	mkdir -p $(@D)
	DEF_FILE=$(GLOBAL_ROUTE:.odb=.def) FEED_FILE=$(FEED) STAGE_DIR=$(@D) \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/ir.tcl > $(@D)/ir.log 2>&1 \
	    || { tail -n 20 $(@D)/ir.log; exit 1; }
	python3 flow/drop_map.py --def $(GLOBAL_ROUTE:.odb=.def) --vdd $(@D)/VDD.voltage.csv --vss $(@D)/VSS.voltage.csv \
	    --out $(@D)/drop_map.png

ir: $(IR_REPORT)
	cat $(IR_REPORT)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

$(STAMPS)/gate.hash: $(PLACE) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(PLACE:.odb=.def) flow/gate.tcl

$(GATE): $(STAMPS)/gate.hash
	PLACE_DB=$(PLACE) STAGE_DIR=$(@D) $(call layout,flow/gate.tcl,$(@D)/gate.log)

$(STAMPS)/check.hash: $(PLACE) FORCE
	@flow/stamp.sh $@ "" $(SCAN:.odb=.def) $(PLACE:.odb=.def) $(PLACE:.odb=.settings) flow/check_floorplan.py

$(CHECK): $(STAMPS)/check.hash
	python3 flow/check_floorplan.py --platform $(PLATFORM_DIR) \
	    --floorplan $(SCAN:.odb=.def) --placed $(PLACE:.odb=.def) --settings $(PLACE:.odb=.settings) > $@.tmp \
	    || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Reset structure
# -----------------------------------------------------------------------------

# Only the catch flops of the FIFO clear's reset synchronizers reset
# asynchronously, and no other register takes their output but the next
# synchronizer stage
RESET_STRUCTURE_FAULT := build/reset_structure_fault

.PHONY: reset-structure reset-structure-fault

reset-structure: flow/reset_structure.py design.json $(RTL)
	python3 flow/reset_structure.py --design design.json --platform $(PLATFORM_DIR)

# The check on a copy with the reset structure of release 2.0 passes only if
# the check fails and names the clear's asynchronously reset registers
reset-structure-fault: flow/reset_structure.py tests/faults/reset_structure_release_2_0.patch
	rm -rf $(RESET_STRUCTURE_FAULT) && mkdir -p $(RESET_STRUCTURE_FAULT)/src
	cp -r design.json rtl macros $(RESET_STRUCTURE_FAULT)/src/
	patch -d $(RESET_STRUCTURE_FAULT)/src -p1 -s < tests/faults/reset_structure_release_2_0.patch
	@status=0; \
	python3 flow/reset_structure.py --design $(RESET_STRUCTURE_FAULT)/src/design.json --platform $(PLATFORM_DIR) \
	    > $(RESET_STRUCTURE_FAULT)/check.log 2>&1 || status=$$?; \
	grep -E "^reset-structure:" $(RESET_STRUCTURE_FAULT)/check.log; \
	if [ $$status -ne 1 ] || ! grep -q "^reset-structure: FAIL" $(RESET_STRUCTURE_FAULT)/check.log || \
	   ! grep -q "offending: u_fifo_clear.host_busy_q (host_core_clk) has an asynchronous reset" $(RESET_STRUCTURE_FAULT)/check.log; then \
	    echo "reset-structure-fault: FAIL, the check did not fail on the reset structure of release 2.0"; exit 1; fi
	@echo "reset-structure-fault: PASS, the check failed on the reset structure of release 2.0"

# -----------------------------------------------------------------------------
# Trial clock tree
# -----------------------------------------------------------------------------

$(STAMPS)/clock_trial.hash: $(PLACE) FORCE
	@flow/stamp.sh $@ "$(LAYOUT_STAMP)" $(LAYOUT_INPUTS) $(PLACE:.odb=.def) flow/sram_clocks.tcl flow/clock_trial.tcl

$(CLOCK_TRIAL): $(STAMPS)/clock_trial.hash
	mkdir -p $(@D)
	PLACE_DB=$(PLACE) STAGE_DIR=$(@D) $(call layout,flow/clock_trial.tcl,$(@D)/clock_trial.log)

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------

# The layout tool draws no pictures, so OpenROAD reads the placed DEF
$(STAMPS)/picture.hash: $(PLACE) FORCE
	@flow/stamp.sh $@ "" $(PLACE:.odb=.def) flow/picture.tcl

$(PICTURE): $(STAMPS)/picture.hash
	DEF_FILE=$(PLACE:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }

# -----------------------------------------------------------------------------
# Equivalence and gate-level simulation
# -----------------------------------------------------------------------------

include tools/equivalence.mk
include tools/gatesim.mk
include tools/skew_sweep.mk
include tools/events.mk
include tools/scan.mk
include flow/handoff.mk
include formal/formal.mk
include formal/arm_mutant.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS   ?= 4

.PHONY: ci ci-rest ci-model ci-docs ci-function ci-early pin-check

# The sign-off's function checks (about 14 minutes, their simulations on
# SIGNOFF_JOBS cores) share no file with the rest, which runs beside them one
# target at a time, so that the proofs may take six jobs. Each part's output
# is printed whole when it ends.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-rest

ci-rest:
	$(MAKE) --no-print-directory -j 1 ci-model ci-docs ci-flow ci-early equivalence feed-check pin-check \
	    lock-mutant-proof arm-mutant-confined clear-proof-pointers clear-case reset-structure skew-sweep FORMAL_THREADS=6

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py

ci-docs:
	mkdir -p $(BUILD)/docs
	for document in doc/*.rst; do \
	    python3 -m docutils --halt=info --report=info --strict $$document $(BUILD)/docs/$$(basename $$document .rst).html || exit 1; \
	done

# The pin tables of the integration notes equal the committed abstract
pin-check:
	python3 flow/pin_table.py --lef views/$(DESIGN).lef --notes doc/integration.rst

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(SIGNOFF_JOBS)

ci-early: $(PLACE)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE:.odb=.def) --out build/signoff/ci-early -j $(SIGNOFF_JOBS)

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# From a clean checkout to the GDS, then the sign-off command and the
# project's own checks. Every check runs, and the target fails if any failed.
# The checks are called through OWN_MAKE, because make -n runs every recipe
# line that names MAKE itself, and would start the whole sign-off. Releases
# 1.0 to 1.2 are built from the commit of release 1.2.
.PHONY: signoff

OWN_CHECKS    := occ-gatesim occ-gatesim-routed reset-xsim clock-report vt-check scan-shift scan-capture \
                 scan-capture-gates-fault views-check sdc-check lef-pin-check clear-proof clear-case \
                 equivalence equivalence-routed lock-mutant-proof evaluate-mutant-proof reset-structure \
                 reset-structure-fault
OWN_MAKE       = $(MAKE)
OWN_JOBS      ?= 4

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: layout handoff
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(OWN_MAKE) -j $(OWN_JOBS) $$check || status=1; \
	done; \
	exit $$status

FORCE:
