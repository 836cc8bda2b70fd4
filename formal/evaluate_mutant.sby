# =============================================================================
# evaluate_mutant.sby : lane evaluation against changed copies
# =============================================================================

# make evaluate-mutant-proof writes each changed copy with
# formal/evaluate_mutant.py first, under a folder of the change's name. The
# lane tasks take a changed tracker, the field tasks a changed correlator.

[tasks]
marker_inverted    lane
dropped_stuck      lane
no_trail           lane
field_default      field
field_search_group field

[options]
# The longest task took 1,612 s alone (marker_inverted) on this machine in
# the repair of release 2.1, and the time-out counts from the start of the
# run, also while a task waits for a job slot
mode prove
timeout 3300
field: multiclock on

[engines]
abc pdr

[script]
lane: read_slang lunette_dsk_pkg.sv lunette_dsk_lock.sv lunette_dsk_lock_mutant.sv \
lane:     lunette_dsk_evaluate_miter.sv --top lunette_dsk_evaluate_miter
lane: prep -top lunette_dsk_evaluate_miter
field: read_verilog -formal -sv lunette_dsk_formal_models.sv
field: read_slang lunette_dsk_pkg.sv lunette_dsk_clock_gate.sv lunette_dsk_correlator.sv \
field:     lunette_dsk_correlator_mutant.sv lunette_dsk_field_miter.sv --top lunette_dsk_field_miter
field: prep -top lunette_dsk_field_miter

# Every register starts at zero, as in the sign-off's own proof of a mutant
setundef -init -zero

[files]
rtl/lunette_dsk_pkg.sv
lane: rtl/lunette_dsk_lock.sv
lane: formal/lunette_dsk_evaluate_miter.sv
field: formal/lunette_dsk_formal_models.sv
field: rtl/lunette_dsk_clock_gate.sv
field: rtl/lunette_dsk_correlator.sv
field: formal/lunette_dsk_field_miter.sv
marker_inverted: build/formal/evaluate_mutant/marker_inverted/lunette_dsk_lock_mutant.sv
dropped_stuck: build/formal/evaluate_mutant/dropped_stuck/lunette_dsk_lock_mutant.sv
no_trail: build/formal/evaluate_mutant/no_trail/lunette_dsk_lock_mutant.sv
field_default: build/formal/evaluate_mutant/field_default/lunette_dsk_correlator_mutant.sv
field_search_group: build/formal/evaluate_mutant/field_search_group/lunette_dsk_correlator_mutant.sv
