# =============================================================================
# eco1_layout.mk : synthesis and layout of the first functional ECO
# =============================================================================

ECO1_SRC       ?= build/eco1/src
ECO1_FLOW      ?= build/eco1/flow
ECO1_START     ?= build/flow
ECO1_PREFIX    ?= eco1_
ECO1_DESIGN    := lunette_dsk

ECO1_SDC       := constraints/$(ECO1_DESIGN)_flow.sdc
ECO1_SDC_FILES := $(sort $(wildcard constraints/*.sdc))
ECO1_MODES     := func shift capture

ECO1_STAMPS    := $(ECO1_FLOW)/stamps
ECO1_NETLIST   := $(ECO1_FLOW)/synth/$(ECO1_DESIGN).v
ECO1_CONES     := $(ECO1_FLOW)/eco/cones.tcl
ECO1_PATCH     := $(ECO1_FLOW)/eco/patch.odb
ECO1_ROUTE     := $(ECO1_FLOW)/eco/$(ECO1_DESIGN).odb
ECO1_FINAL     := $(ECO1_FLOW)/final/$(ECO1_DESIGN).odb
ECO1_GDS       := $(ECO1_FLOW)/final/$(ECO1_DESIGN).gds
ECO1_FIGURES   := $(ECO1_FLOW)/final/eco_figures.txt
ECO1_SLACK     := $(foreach mode,$(ECO1_MODES),$(ECO1_FLOW)/final/slack_$(mode).rpt)

ECO1_START_DB  := $(ECO1_START)/final/$(ECO1_DESIGN).odb
ECO1_START_DEF := $(ECO1_START)/final/$(ECO1_DESIGN).def
ECO1_START_V   := $(ECO1_START)/final/$(ECO1_DESIGN).v
ECO1_CHAINS    := $(ECO1_START)/stitch/chains.rpt
ECO1_LAYOUT    := tools/tools.mk flow/setup.tcl flow/corners.tcl flow/reports.tcl flow/routing.tcl $(ECO1_SDC_FILES)
ECO1_SETTINGS   = $(LAYOUT_VERSION) threads=$(THREADS) prefix=$(ECO1_PREFIX)

.PHONY: eco1-synth eco1-cones eco1-patch eco1-route eco1-final eco1-gds eco1-timing eco1-figures eco1-layout

eco1-synth:   $(ECO1_NETLIST)
eco1-cones:   $(ECO1_CONES)
eco1-patch:   $(ECO1_PATCH)
eco1-route:   $(ECO1_ROUTE)
eco1-final:   $(ECO1_FINAL)
eco1-gds:     $(ECO1_GDS)
eco1-timing:  $(ECO1_SLACK)
eco1-figures: $(ECO1_FIGURES)
eco1-layout:  $(ECO1_GDS) $(ECO1_SLACK) $(ECO1_FIGURES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

ECO1_SYNTHESIS := tools/eco1_synth.tcl

# The file list comes from the patched copy's description, which names the
# files that the patch adds. It is read as the recipe runs, because the copy
# does not exist yet when make reads this file on a clean checkout.
ECO1_RTL        = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/design.json)

$(ECO1_STAMPS)/synth.hash: $(ECO1_SRC)/design.json FORCE
	@flow/stamp.sh $@ "$(SYNTHESIS_VERSION)" tools/tools.mk $(SYNTHESIS_SCRIPT) $(ECO1_SYNTHESIS) $(ECO1_SRC)/design.json $(ECO1_RTL) $(ECO1_SDC_FILES)

# The block's script bars the asynchronous reset flop, which the ECO needs
$(ECO1_NETLIST): private SYNTHESIS_SCRIPT := $(ECO1_SYNTHESIS)
$(ECO1_NETLIST): $(ECO1_STAMPS)/synth.hash
	mkdir -p $(@D)
	RTL_FILES="$(ECO1_RTL)" SDC_FILE=$(ECO1_SDC) SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------

# Registers pair by name between the release layout and the new netlist
$(ECO1_STAMPS)/cones.hash: $(ECO1_NETLIST) FORCE
	@flow/stamp.sh $@ "$(ECO1_PREFIX)" $(ECO1_NETLIST) $(ECO1_START_V) $(ECO1_START_DEF) flow/eco1_cones.py

$(ECO1_CONES): $(ECO1_STAMPS)/cones.hash
	mkdir -p $(@D)
	python3 flow/eco1_cones.py --start $(ECO1_START_V) --start-def $(ECO1_START_DEF) --netlist $(ECO1_NETLIST) \
	    --platform $(PLATFORM_DIR) --prefix $(ECO1_PREFIX) --tcl $@.tmp --report $(@D)/cones.rpt
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Patch, placement and global route
# -----------------------------------------------------------------------------

$(ECO1_STAMPS)/patch.hash: $(ECO1_CONES) FORCE
	@flow/stamp.sh $@ "$(ECO1_SETTINGS)" $(ECO1_LAYOUT) $(ECO1_START_DEF) $(ECO1_CHAINS) $(ECO1_CONES) flow/eco1_patch.tcl

$(ECO1_PATCH): $(ECO1_STAMPS)/patch.hash
	mkdir -p $(@D)
	START_DB=$(ECO1_START_DB) START_CHAINS=$(ECO1_CHAINS) CONES_TCL=$(ECO1_CONES) STAGE_DIR=$(@D) \
	    $(call layout,flow/eco1_patch.tcl,$(@D)/patch.log)

# -----------------------------------------------------------------------------
# Detailed route, repair and fill
# -----------------------------------------------------------------------------

$(ECO1_STAMPS)/route.hash: $(ECO1_PATCH) FORCE
	@flow/stamp.sh $@ "$(ECO1_SETTINGS)" $(ECO1_LAYOUT) $(ECO1_PATCH:.odb=.def) $(ECO1_CONES) flow/eco1_route.tcl

$(ECO1_ROUTE): $(ECO1_STAMPS)/route.hash
	PATCH_DB=$(ECO1_PATCH) FILLERS_TCL=$(ECO1_PATCH:.odb=_fillers.tcl) CONES_TCL=$(ECO1_CONES) ECO_PREFIX=$(ECO1_PREFIX) SDC_FILE=$(ECO1_SDC) STAGE_DIR=$(@D) \
	    $(call layout,flow/eco1_route.tcl,$(@D)/route.log)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

$(ECO1_STAMPS)/final.hash: $(ECO1_ROUTE) FORCE
	@flow/stamp.sh $@ "$(ECO1_SETTINGS)" $(ECO1_LAYOUT) $(ECO1_ROUTE:.odb=.def) flow/final.tcl

$(ECO1_FINAL): $(ECO1_STAMPS)/final.hash
	mkdir -p $(@D)
	ROUTE_DB=$(ECO1_ROUTE) SDC_FILE=$(ECO1_SDC) STAGE_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)

# The SRAMs have no layout in the kit and stay empty cells
$(ECO1_STAMPS)/gds.hash: $(ECO1_FINAL) FORCE
	@flow/stamp.sh $@ "fakeregfile_.*" $(ECO1_FINAL:.odb=.def) flow/gds.py

$(ECO1_GDS): $(ECO1_STAMPS)/gds.hash
	klayout -zz -r flow/gds.py -rd in_def=$(ECO1_FINAL:.odb=.def) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd design=$(ECO1_DESIGN) -rd allow_empty='fakeregfile_.*' > $(@D)/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Timing by mode and figures
# -----------------------------------------------------------------------------

$(ECO1_FLOW)/final/slack_%.rpt: $(ECO1_FINAL) flow/eco1_modes.tcl
	FINAL_DB=$(ECO1_FINAL) SPEF_FILE=$(ECO1_FINAL:.odb=.spef) MODE=$* MODE_SDC=constraints/$(ECO1_DESIGN)_$*.sdc REPORT=$@.tmp \
	    $(call layout,flow/eco1_modes.tcl,$(@D)/modes_$*.log)
	mv $@.tmp $@

$(ECO1_FIGURES): $(ECO1_FINAL) flow/eco1_figures.py
	python3 flow/eco1_figures.py --start $(ECO1_START_DEF) --final $(ECO1_FINAL:.odb=.def) --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# The routed ECO layout as the flow's routed picture stage draws it, and a map
# of the cells that the ECO added and removed. Neither is an input of the
# sign-off; eco1-readme-picture reduces them for the README.
ECO1_PICTURE   := $(ECO1_FLOW)/final/$(ECO1_DESIGN)_routed.png
ECO1_MAP       := $(ECO1_FLOW)/final/$(ECO1_DESIGN)_eco_map.svg

.PHONY: eco1-picture eco1-readme-picture

eco1-picture: $(ECO1_PICTURE) $(ECO1_MAP)

$(ECO1_PICTURE): $(ECO1_FINAL) flow/routed_picture.tcl
	DEF_FILE=$(ECO1_FINAL:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/routed_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }

$(ECO1_MAP): $(ECO1_FIGURES) flow/eco1_map.py
	python3 flow/eco1_map.py --start $(ECO1_START_DEF) --final $(ECO1_FINAL:.odb=.def) --figures $(ECO1_FIGURES) \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --title '$(ECO1_DESIGN) release 1.1: cells that the ECO added and removed' --out $@.tmp
	mv $@.tmp $@

eco1-readme-picture: $(ECO1_PICTURE) $(ECO1_MAP)
	convert $(ECO1_PICTURE) -colors 16 -strip doc/images/$(ECO1_DESIGN)_eco1_routed.png
	convert $(ECO1_MAP) -depth 8 -colors 32 -strip doc/images/$(ECO1_DESIGN)_eco1_map.png
