# =============================================================================
# arm_mutant.sby : the arm against a changed copy
# =============================================================================

# The make targets write both copies with formal/arm_mutant.py first, the
# one to be proved equal under equivalent/ and the one that must differ under
# different/. A difference of the arm needs at least 130 cycles from the
# reset to reach, so the depth lets the base case show it.

[tasks]
equivalent         ports
different          ports
confined           writing
confined_different writing
lock_facts

[options]
mode prove
ports: depth 140
writing: depth 140
lock_facts: depth 2
timeout 300

[engines]
smtbmc yices

[script]
ports: read_slang lunette_dsk_pkg.sv lunette_dsk_sync.sv lunette_dsk_arm.sv lunette_dsk_arm_mutant.sv lunette_dsk_arm_miter.sv --top lunette_dsk_arm_miter
writing: read_slang lunette_dsk_pkg.sv lunette_dsk_sync.sv lunette_dsk_arm.sv lunette_dsk_arm_mutant.sv lunette_dsk_arm_miter.sv --top lunette_dsk_arm_miter -G DOWN_CYCLES=130
ports: prep -top lunette_dsk_arm_miter
writing: prep -top lunette_dsk_arm_miter
lock_facts: read_slang lunette_dsk_pkg.sv lunette_dsk_lock.sv lunette_dsk_arm_miter.sv --top lunette_dsk_lock_facts
lock_facts: prep -top lunette_dsk_lock_facts

[files]
rtl/lunette_dsk_pkg.sv
formal/lunette_dsk_arm_miter.sv
ports: rtl/lunette_dsk_sync.sv
ports: rtl/lunette_dsk_arm.sv
writing: rtl/lunette_dsk_sync.sv
writing: rtl/lunette_dsk_arm.sv
lock_facts: rtl/lunette_dsk_lock.sv
equivalent: build/formal/arm_mutant/equivalent/lunette_dsk_arm_mutant.sv
confined: build/formal/arm_mutant/equivalent/lunette_dsk_arm_mutant.sv
different: build/formal/arm_mutant/different/lunette_dsk_arm_mutant.sv
confined_different: build/formal/arm_mutant/different/lunette_dsk_arm_mutant.sv
