# =============================================================================
# corners.tcl : slow and fast libraries and barred cells
# =============================================================================

set platform $::env(PLATFORM_DIR)
set library  $platform/lib/NLDM

define_corners slow fast

# RVT first, as in synthesis. The SRAM has a typical view only, which both
# corners take, with the wider derate of the constraints.
foreach {corner kit} {slow SS fast FF} {
    foreach vt {RVT LVT SLVT} {
        read_liberty -corner $corner $library/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty -corner $corner $library/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    read_liberty -corner $corner $library/fakeregfile_128x64.lib
}

# As in the single-corner setup
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICG*}
