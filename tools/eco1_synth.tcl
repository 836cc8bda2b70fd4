# =============================================================================
# eco1_synth.tcl : gatesyn synthesis of the ECO with asynchronous resets
# =============================================================================

# The block's script stays as frozen and bars DFFASRHQN*. Its synthesize call
# runs through this wrapper, which frees only the one asynchronous reset flop
# after every bar of the block's script has been set.
rename synthesize synthesize_block

proc synthesize {args} {
    unset_dont_use DFFASRHQNx1_ASAP7_75t_R
    synthesize_block {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
