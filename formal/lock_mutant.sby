# =============================================================================
# lock_mutant.sby : the lane lock tracker against a changed copy
# =============================================================================

# make lock-mutant-proof writes two changed copies of the tracker with
# formal/lock_mutant.py before it runs this file: under equivalent/ the copy
# that must equal the tracker at its ports, under different/ one that must not.

[tasks]
equivalent
different

[options]
mode prove
depth 4
timeout 1200

[engines]
smtbmc yices

[script]
read_slang lunette_dsk_pkg.sv lunette_dsk_lock.sv lunette_dsk_lock_mutant.sv \
    lunette_dsk_lock_miter.sv --top lunette_dsk_lock_miter
prep -top lunette_dsk_lock_miter

[files]
rtl/lunette_dsk_pkg.sv
rtl/lunette_dsk_lock.sv
formal/lunette_dsk_lock_miter.sv
equivalent: build/formal/lock_mutant/equivalent/lunette_dsk_lock_mutant.sv
different: build/formal/lock_mutant/different/lunette_dsk_lock_mutant.sv
