# =============================================================================
# synth.tcl : gatesyn synthesis of the block at the slow corner
# =============================================================================

set top      $env(DESIGN)
set out      $env(SYNTH_DIR)
set library  $env(PLATFORM_DIR)/lib/NLDM

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# RVT comes first, so it sets the units and gives the registers
foreach vt {RVT LVT SLVT} {
    read_liberty [list \
        $library/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $library/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $library/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $library/fakeregfile_128x64.lib

# Fractional drives crowd the pins, as in the platform's own list
set barred {*x1p*_ASAP7* *xp*_ASAP7*}

# Every register must be a rising DFFHQN in RVT, the one flop that the scan swap
# turns into SDFHx1 without changing its polarity. Scan flops come only from
# the swap.
lappend barred DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
lappend barred DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
set_dont_use $barred

# The catch flops of the FIFO clear's reset synchronizers reset
# asynchronously, so the one flop of the kit with reset pins is freed again,
# in RVT alone. No scan flop has a reset pin, so the scan stage puts a
# multiplexer in front of the D pin of each.
unset_dont_use DFFASRHQNx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $top -unit_per_file {*}$env(RTL_FILES)

# Registers as written, for the RTL checks of sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then returned to its module, so
# that the flat netlist names every cell by its unit for the floorplan regions
set_keep_hierarchy -all -across

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Inferred gates are the wrappers' cell, so that every gate of the clock trees
# has one delay. Synthesis ties their test enable low, and the scan stage
# moves it to scan_en.
set clock_gate ICGx1_ASAP7_75t_SL

# Port registers, whose arrivals the top balances, the synchronizers, the FIFO
# clear, the clock controllers, the read decision and the crossbar stay on
# the free clock. So do the FIFO pointers, the arm and the captured lane map,
# whose enables come from the clear's busy outputs, so that no gate adds
# sinks to clock trees whose line skew is close to its limit.
set ungated {
    u_lane*u_front?current_q*   u_lane*u_front?current_valid_q  u_lane*u_front?reset_n_q
    u_ring?ring_out_valid       u_ring?ring_out_data*
    *_sync?stage1_q*            *_sync?stage2_q*
    u_fifo_clear?*              u_line_occ?*                    u_host_occ?*
    u_deskew?read_enable_q      u_deskew?data_valid_q           u_deskew?started_q
    u_deskew?restart_hold_q     u_deskew?reset_n_q              u_deskew?captured_map_q*
    u_fifo*u_lane_fifo?write_pointer_q*                         u_fifo*u_lane_fifo?write_gray_q*
    u_fifo*u_lane_fifo?read_pointer_q*                          u_fifo*u_lane_fifo?read_gray_q*
    u_fifo*u_lane_fifo?read_gray_next_q*
    u_arm?armed_q               u_arm?number_q*                 u_arm?write_q*
    u_crossbar?*
}

set_clock_gating -cells $clock_gate -min_bits 8 -except $ungated

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir $env(SDC_HELPERS) $env(SDC_FILE)

# Before synthesis the only kit cells are those that the wrappers instantiate:
# the clock gates and clock multiplexers, which stay as written and in SLVT
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The stages guide the equivalence check and leave the netlist as it is
synthesize -stages $out/hints

report_results                     > $out/results.rpt
report_cell_usage -flat            > $out/cells.rpt
report_checks -path_count 20       > $out/paths.rpt
write_register_record -flat        $out/registers.tsv
write_netlist -flat -paths         $out/$top.v

# Written over the stages, which write_hints keeps
write_hints                        $out/hints
