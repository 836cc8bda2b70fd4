# =============================================================================
# equivalence.mk : proof of the placed netlist against the RTL
# =============================================================================

EQUIVALENCE          := $(BUILD)/equivalence
EQUIVALENCE_THREADS  ?= 2
EQUIVALENCE_BUDGET   ?= 240

# Named here in full, so that this file can be included before the stages
SYNTHESIZED_NETLIST  := $(BUILD)/synth/$(DESIGN).v
PLACED_DB            := $(BUILD)/place/$(DESIGN).odb
PLACED_NETLIST       := $(EQUIVALENCE)/$(DESIGN)_placed.v

.PHONY: equivalence

equivalence: $(EQUIVALENCE)/report

# The place stage writes no netlist, so one is written from its DEF
$(PLACED_NETLIST): $(PLACED_DB) tools/equivalence.tcl
	mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(PLACED_DB:.odb=.def) NETLIST_FILE=$@ \
	    openroad -no_init -no_splash -threads $(EQUIVALENCE_THREADS) -exit tools/equivalence.tcl \
	    > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(EQUIVALENCE)/report: $(SYNTHESIZED_NETLIST) $(PLACED_NETLIST) $(RTL) tools/equivalence.sh tools/equivalence.mk
	DESIGN=$(DESIGN) PLATFORM_DIR=$(PLATFORM_DIR) \
	EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) EQUIVALENCE_BUDGET=$(EQUIVALENCE_BUDGET) \
	    bash tools/equivalence.sh $(@D) $(SYNTHESIZED_NETLIST) $(PLACED_NETLIST) $(RTL)
