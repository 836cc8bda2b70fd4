# =============================================================================
# tools.mk : synthesis and layout tool commands
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTHESIS_SCRIPT   := tools/synth.tcl
SYNTHESIS_VERSION  := $(shell gatesyn --version 2>/dev/null)

# The SDC sources the sign-off helper, and gatesyn lets an SDC read only in
# folders that are named to it
synthesize          = SDC_HELPERS=/opt/signoff gatesyn $(SYNTHESIS_SCRIPT) > $(1) 2>&1 \
                      || { tail -n 40 $(1); exit 1; }

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

LAYOUT_VERSION     := $(shell laypnr --version 2>/dev/null)

# The tree builder spends skew on setup unless bounded, and the fast trees
# must stay within the specification's skew at the port registers
export CTS_ARGS    := -max_skew 40

layout              = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null \
                      || { tail -n 40 $(2); exit 1; }

# -----------------------------------------------------------------------------
# Installed tools
# -----------------------------------------------------------------------------

.PHONY: tools-check

tools-check:
	gatesyn --version
	laypnr --version
	poppy --version
	eqcheck --version
