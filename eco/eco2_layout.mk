# =============================================================================
# eco2_layout.mk : synthesis and layout of the second functional ECO
# =============================================================================

ECO2_START     ?= build/eco1/flow
ECO2_PREFIX    ?= eco2_
ECO2_DESIGN    := lunette_dsk

ECO2_SDC       ?= constraints/$(ECO2_DESIGN)_flow.sdc
ECO2_SDC_FILES := $(sort $(wildcard constraints/*.sdc))
ECO2_MODES     ?= func shift capture

ECO2_STAMPS    := $(ECO2_FLOW)/stamps
ECO2_NETLIST   := $(ECO2_FLOW)/synth/$(ECO2_DESIGN).v
ECO2_CONES     := $(ECO2_FLOW)/eco/cones.tcl
ECO2_PATCH     := $(ECO2_FLOW)/patch/patch.odb
ECO2_SCAN      := $(ECO2_FLOW)/eco/scan.odb
ECO2_SETUP     := $(ECO2_FLOW)/eco/setup.odb
ECO2_CHAINS    := $(ECO2_FLOW)/eco/chains.rpt
ECO2_ROUTE     := $(ECO2_FLOW)/eco/$(ECO2_DESIGN).odb
ECO2_FINAL     := $(ECO2_FLOW)/final/$(ECO2_DESIGN).odb
ECO2_GDS       := $(ECO2_FLOW)/final/$(ECO2_DESIGN).gds
ECO2_FIGURES   := $(ECO2_FLOW)/final/eco_figures.txt
ECO2_FINAL_CHAINS := $(ECO2_FLOW)/final/chains.rpt
ECO2_SLACK     := $(foreach mode,$(ECO2_MODES),$(ECO2_FLOW)/final/slack_$(mode).rpt)

ECO2_START_DB  := $(ECO2_START)/final/$(ECO2_DESIGN).odb
ECO2_START_DEF := $(ECO2_START)/final/$(ECO2_DESIGN).def
ECO2_START_V   := $(ECO2_START)/final/$(ECO2_DESIGN).v
ECO2_START_CHAINS := $(ECO2_START)/eco/chains.rpt
ECO2_LAYOUT    := tools/tools.mk flow/setup.tcl flow/corners.tcl flow/reports.tcl flow/routing.tcl $(ECO2_SDC_FILES)
ECO2_SETTINGS   = $(LAYOUT_VERSION) threads=$(THREADS) prefix=$(ECO2_PREFIX) sdc=$(ECO2_SDC)

.PHONY: eco2-synth eco2-cones eco2-patch eco2-scan eco2-setup eco2-route eco2-final eco2-gds eco2-timing eco2-figures eco2-layout

eco2-synth:   $(ECO2_NETLIST)
eco2-cones:   $(ECO2_CONES)
eco2-patch:   $(ECO2_PATCH)
eco2-scan:    $(ECO2_SCAN)
eco2-setup:   $(ECO2_SETUP)
eco2-route:   $(ECO2_ROUTE)
eco2-final:   $(ECO2_FINAL)
eco2-gds:     $(ECO2_GDS)
eco2-timing:  $(ECO2_SLACK)
eco2-figures: $(ECO2_FIGURES)
eco2-layout:  $(ECO2_GDS) $(ECO2_SLACK) $(ECO2_FIGURES) $(ECO2_FINAL_CHAINS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The release 1.1 script serves unchanged, since the clear keeps its
# asynchronous reset flops
ECO2_SYNTHESIS := tools/eco1_synth.tcl

ECO2_RTL        = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/design.json)

$(ECO2_STAMPS)/synth.hash: $(ECO2_SRC)/design.json FORCE
	@flow/stamp.sh $@ "$(SYNTHESIS_VERSION) sdc=$(ECO2_SDC)" tools/tools.mk $(SYNTHESIS_SCRIPT) $(ECO2_SYNTHESIS) $(ECO2_SRC)/design.json $(ECO2_RTL) $(ECO2_SDC_FILES)

$(ECO2_NETLIST): private SYNTHESIS_SCRIPT := $(ECO2_SYNTHESIS)
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth.hash
	mkdir -p $(@D)
	RTL_FILES="$(ECO2_RTL)" SDC_FILE=$(ECO2_SDC) SYNTH_DIR=$(@D) $(call synthesize,$(@D)/synth.log)

# -----------------------------------------------------------------------------
# Changed cones
# -----------------------------------------------------------------------------

# Synthesis names each register after its reset polarity, which the test
# mode bypass turned around on the clear's flops. The paired copy takes the
# layout's names back, so that those flops stay in place.
ECO2_PAIRED    := $(ECO2_FLOW)/eco/paired.v

$(ECO2_STAMPS)/cones.hash: $(ECO2_NETLIST) FORCE
	@flow/stamp.sh $@ "$(ECO2_PREFIX)" $(ECO2_NETLIST) $(ECO2_START_V) $(ECO2_START_DEF) flow/eco2_names.py flow/eco1_cones.py

$(ECO2_CONES): $(ECO2_STAMPS)/cones.hash
	mkdir -p $(@D)
	python3 flow/eco2_names.py --start $(ECO2_START_V) --netlist $(ECO2_NETLIST) --out $(ECO2_PAIRED) --report $(@D)/names.rpt
	python3 flow/eco1_cones.py --start $(ECO2_START_V) --start-def $(ECO2_START_DEF) --netlist $(ECO2_PAIRED) \
	    --platform $(PLATFORM_DIR) --prefix $(ECO2_PREFIX) --tcl $@.tmp --report $(@D)/cones.rpt
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Patch, placement and global route
# -----------------------------------------------------------------------------

$(ECO2_STAMPS)/patch.hash: $(ECO2_CONES) FORCE
	@flow/stamp.sh $@ "$(ECO2_SETTINGS)" $(ECO2_LAYOUT) $(ECO2_START_DEF) $(ECO2_START_CHAINS) $(ECO2_CONES) flow/eco1_patch.tcl

$(ECO2_PATCH): $(ECO2_STAMPS)/patch.hash
	mkdir -p $(@D)
	START_DB=$(ECO2_START_DB) START_CHAINS=$(ECO2_START_CHAINS) CONES_TCL=$(ECO2_CONES) STAGE_DIR=$(@D) \
	    $(call layout,flow/eco1_patch.tcl,$(@D)/patch.log)

# -----------------------------------------------------------------------------
# Scan multiplexers and chains
# -----------------------------------------------------------------------------

# Longest host chain once the nine host flops are on (1,909 over three)
ECO2_CHAIN_LIMIT := 637

$(ECO2_STAMPS)/scan.hash: $(ECO2_PATCH) FORCE
	@flow/stamp.sh $@ "$(ECO2_SETTINGS) limit=$(ECO2_CHAIN_LIMIT)" $(ECO2_LAYOUT) $(ECO2_PATCH:.odb=.def) $(ECO2_START_CHAINS) \
	    flow/eco2_chains.tcl flow/eco2_scan.tcl

$(ECO2_SCAN): $(ECO2_STAMPS)/scan.hash
	mkdir -p $(@D)
	PATCH_DB=$(ECO2_PATCH) START_CHAINS=$(ECO2_START_CHAINS) ECO_PREFIX=$(ECO2_PREFIX) CHAIN_LIMIT=$(ECO2_CHAIN_LIMIT) STAGE_DIR=$(@D) \
	    $(call layout,flow/eco2_scan.tcl,$(@D)/scan.log)

$(ECO2_CHAINS): $(ECO2_SCAN) ;

# -----------------------------------------------------------------------------
# Setup repair
# -----------------------------------------------------------------------------

$(ECO2_STAMPS)/setup.hash: $(ECO2_SCAN) FORCE
	@flow/stamp.sh $@ "$(ECO2_SETTINGS)" $(ECO2_LAYOUT) $(ECO2_SCAN:.odb=.def) flow/eco2_setup.tcl

$(ECO2_SETUP): $(ECO2_STAMPS)/setup.hash
	SCAN_DB=$(ECO2_SCAN) ECO_PREFIX=$(ECO2_PREFIX) SDC_FILE=$(ECO2_SDC) STAGE_DIR=$(@D) \
	    $(call layout,flow/eco2_setup.tcl,$(@D)/setup.log)

# -----------------------------------------------------------------------------
# Detailed route, repair and fill
# -----------------------------------------------------------------------------

# The release 1.1 script repairs the cells with the prefix and the flops of
# the patch data, and puts back the fill that the patch stage recorded
$(ECO2_STAMPS)/route.hash: $(ECO2_SETUP) FORCE
	@flow/stamp.sh $@ "$(ECO2_SETTINGS)" $(ECO2_LAYOUT) $(ECO2_SETUP:.odb=.def) $(ECO2_PATCH:.odb=_fillers.tcl) $(ECO2_CONES) \
	    flow/eco1_route.tcl

$(ECO2_ROUTE): $(ECO2_STAMPS)/route.hash
	PATCH_DB=$(ECO2_SETUP) FILLERS_TCL=$(ECO2_PATCH:.odb=_fillers.tcl) CONES_TCL=$(ECO2_CONES) ECO_PREFIX=$(ECO2_PREFIX) \
	    SDC_FILE=$(ECO2_SDC) STAGE_DIR=$(@D) $(call layout,flow/eco1_route.tcl,$(@D)/route.log)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

$(ECO2_STAMPS)/final.hash: $(ECO2_ROUTE) FORCE
	@flow/stamp.sh $@ "$(ECO2_SETTINGS)" $(ECO2_LAYOUT) $(ECO2_ROUTE:.odb=.def) flow/final.tcl

$(ECO2_FINAL): $(ECO2_STAMPS)/final.hash
	mkdir -p $(@D)
	ROUTE_DB=$(ECO2_ROUTE) SDC_FILE=$(ECO2_SDC) STAGE_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)

# The SRAMs have no layout in the kit and stay empty cells
$(ECO2_STAMPS)/gds.hash: $(ECO2_FINAL) FORCE
	@flow/stamp.sh $@ "fakeregfile_.*" $(ECO2_FINAL:.odb=.def) flow/gds.py

$(ECO2_GDS): $(ECO2_STAMPS)/gds.hash
	klayout -zz -r flow/gds.py -rd in_def=$(ECO2_FINAL:.odb=.def) -rd gds=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd design=$(ECO2_DESIGN) -rd allow_empty='fakeregfile_.*' > $(@D)/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Chains of the final layout
# -----------------------------------------------------------------------------

# The chains are traced again on the final layout, where repair may have put
# buffers into them, and must read exactly as the scan stage wrote them
.PHONY: eco2-chains

eco2-chains: $(ECO2_FINAL_CHAINS)

$(ECO2_FINAL_CHAINS): $(ECO2_FINAL) $(ECO2_CHAINS) flow/eco2_chains.tcl flow/eco2_chain_check.tcl
	FINAL_DB=$(ECO2_FINAL) START_CHAINS=$(ECO2_START_CHAINS) ECO_PREFIX=$(ECO2_PREFIX) REPORT=$@.tmp \
	    $(call layout,flow/eco2_chain_check.tcl,$(@D)/chains.log)
	diff $(ECO2_CHAINS) $@.tmp || { echo "eco2-chains: FAIL, the final layout's chains differ from $(ECO2_CHAINS)"; exit 1; }
	mv $@.tmp $@
	@echo "eco2-chains: PASS"

# -----------------------------------------------------------------------------
# Timing by mode and figures
# -----------------------------------------------------------------------------

# The sign-off modes of release 1.2 have constraints of their own
ECO2_MODE_SDC  ?= constraints/$(ECO2_DESIGN)_eco2_

$(ECO2_FLOW)/final/slack_%.rpt: $(ECO2_FINAL) flow/eco1_modes.tcl $(ECO2_SDC_FILES)
	FINAL_DB=$(ECO2_FINAL) SPEF_FILE=$(ECO2_FINAL:.odb=.spef) MODE=$* MODE_SDC=$(ECO2_MODE_SDC)$*.sdc REPORT=$@.tmp \
	    $(call layout,flow/eco1_modes.tcl,$(@D)/modes_$*.log)
	mv $@.tmp $@

$(ECO2_FIGURES): $(ECO2_FINAL) flow/eco1_figures.py
	python3 flow/eco1_figures.py --start $(ECO2_START_DEF) --final $(ECO2_FINAL:.odb=.def) --out $@.tmp
	mv $@.tmp $@

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Neither picture is an input of the sign-off
ECO2_PICTURE   := $(ECO2_FLOW)/final/$(ECO2_DESIGN)_routed.png
ECO2_MAP       := $(ECO2_FLOW)/final/$(ECO2_DESIGN)_eco_map.svg

.PHONY: eco2-picture eco2-readme-picture

eco2-picture: $(ECO2_PICTURE) $(ECO2_MAP)

$(ECO2_PICTURE): $(ECO2_FINAL) flow/routed_picture.tcl
	DEF_FILE=$(ECO2_FINAL:.odb=.def) PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/routed_picture.tcl > $(@D)/picture.log 2>&1 \
	    || { tail -n 20 $(@D)/picture.log; exit 1; }

$(ECO2_MAP): $(ECO2_FIGURES) flow/eco1_map.py
	python3 flow/eco1_map.py --start $(ECO2_START_DEF) --final $(ECO2_FINAL:.odb=.def) --figures $(ECO2_FIGURES) \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --title '$(ECO2_DESIGN) release 1.2: cells that the ECO added and removed' --out $@.tmp
	mv $@.tmp $@

eco2-readme-picture: $(ECO2_PICTURE) $(ECO2_MAP)
	convert $(ECO2_PICTURE) -colors 16 -strip doc/images/$(ECO2_DESIGN)_eco2_routed.png
	convert $(ECO2_MAP) -depth 8 -colors 32 -strip doc/images/$(ECO2_DESIGN)_eco2_map.png
