# =============================================================================
# clear_proof.sby : proof of the FIFO clear and pointers
# =============================================================================

[tasks]
handshake
pointers
free_ratio

[options]
handshake: mode prove
pointers: mode prove
pointers: depth 3
free_ratio: mode prove
multiclock on
timeout 900

[engines]
handshake: abc pdr
pointers: smtbmc yices
free_ratio: abc pdr

[script]
read_verilog -formal -sv lunette_dsk_formal_models.sv

# The register file holds no pointer state and is left out. The parameters
# cap the rising edges of either clock between two of the other.
read_slang --blackboxed-module lunette_dsk_sram \
    lunette_dsk_pkg.sv lunette_dsk_sync.sv fakeregfile_128x64.sv lunette_dsk_sram.sv \
    lunette_dsk_fifo.sv lunette_dsk_fifo_clear.sv lunette_dsk_clear_harness.sv \
    --top lunette_dsk_clear_harness \
handshake: -G LINE_EDGES_PER_HOST=2 -G HOST_EDGES_PER_LINE=2
pointers: -G LINE_EDGES_PER_HOST=2 -G HOST_EDGES_PER_LINE=2
free_ratio: -G LINE_EDGES_PER_HOST=0 -G HOST_EDGES_PER_LINE=0
delete t:lunette_dsk_sram

# Late arrival in front of every synchronizer
cd lunette_dsk_clear_harness
connect -unset u_clear.u_request_sync.d
connect -set u_clear.u_request_sync.d request_arrived
connect -unset u_clear.u_acknowledge_sync.d
connect -set u_clear.u_acknowledge_sync.d acknowledge_arrived
connect -unset u_clear.u_host_request_sync.d
connect -set u_clear.u_host_request_sync.d host_request_arrived
connect -unset u_fifo.u_write_pointer_sync.d
connect -set u_fifo.u_write_pointer_sync.d write_arrived
connect -unset u_fifo.u_read_pointer_sync.d
connect -set u_fifo.u_read_pointer_sync.d read_arrived
cd ..

hierarchy -check -top lunette_dsk_clear_harness
prep -top lunette_dsk_clear_harness

# Property groups
select -set handshake lunette_dsk_clear_harness/late_arrival_wired \
    lunette_dsk_clear_harness/write_gray_coherent lunette_dsk_clear_harness/read_gray_coherent \
    lunette_dsk_clear_harness/host_write_pointer_fresh lunette_dsk_clear_harness/line_read_pointer_fresh \
    lunette_dsk_clear_harness/pointers_cleared \
    lunette_dsk_clear_harness/line_resumes_at_zero lunette_dsk_clear_harness/host_resumes_at_zero
select -assert-count 8 @handshake
select -set pointers lunette_dsk_clear_harness/occupancy_in_range \
    lunette_dsk_clear_harness/host_view_behind lunette_dsk_clear_harness/line_view_ahead \
    lunette_dsk_clear_harness/no_underflow lunette_dsk_clear_harness/no_overflow \
    lunette_dsk_clear_harness/line_run_bounded lunette_dsk_clear_harness/host_run_bounded \
    lunette_dsk_clear_harness/write_arrived_in_order \
    lunette_dsk_clear_harness/write_first_in_order \
    lunette_dsk_clear_harness/write_second_in_order \
    lunette_dsk_clear_harness/read_arrived_in_order \
    lunette_dsk_clear_harness/read_first_in_order \
    lunette_dsk_clear_harness/read_second_in_order \
    lunette_dsk_clear_harness/host_flags_behind lunette_dsk_clear_harness/known_after_start \
    lunette_dsk_clear_harness/reset_copies_agree lunette_dsk_clear_harness/pointer_clear_while_busy
select -assert-count 17 @pointers
select -set values lunette_dsk_clear_harness/host_write_value_fresh \
    lunette_dsk_clear_harness/line_read_value_fresh
select -assert-count 2 @values
handshake: delete @pointers @values
pointers: delete @values
free_ratio: delete @pointers @handshake
# The pointer task leans on the handshake task, which proves these
pointers: chformal -assert2assume @handshake

[files]
rtl/lunette_dsk_pkg.sv
rtl/lunette_dsk_sync.sv
macros/fakeregfile_128x64.sv
rtl/lunette_dsk_sram.sv
rtl/lunette_dsk_fifo.sv
rtl/lunette_dsk_fifo_clear.sv
formal/lunette_dsk_formal_models.sv
formal/lunette_dsk_clear_harness.sv
