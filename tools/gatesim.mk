# =============================================================================
# gatesim.mk : gate-level simulations of the clock controllers and resets
# =============================================================================

GATESIM_GOAL      := $(.DEFAULT_GOAL)
GATESIM_DIR       ?= build/gatesim
GATESIM_THREADS   ?= 2
GATESIM_SEED      ?= 1
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
GATESIM_NETLIST   ?= $(or $(BUILD),build/flow)/synth/lunette_dsk.v
GATESIM_SDC       := constraints/lunette_dsk_flow.sdc

# Sources. An ECO points these at its patched copy.
GATESIM_DESCRIPTION ?= design.json
GATESIM_RTL_DIR     ?= rtl
GATESIM_BENCH_DIR   ?= tb
GATESIM_MACROS      ?= macros/fakeregfile_128x64.sv
GATESIM_RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATESIM_DESCRIPTION)"))["files"]))')
GATESIM_OCC_RTL     := $(addprefix $(GATESIM_RTL_DIR)/,lunette_dsk_sync.sv lunette_dsk_clock_gate.sv lunette_dsk_clock_mux.sv lunette_dsk_occ.sv)

GATESIM_OCC       := $(GATESIM_DIR)/occ/synth/lunette_dsk_occ.v
GATESIM_FAULTS    := $(GATESIM_DIR)/faults

.PHONY: occ-gatesim occ-gatesim-routed reset-xsim gatesim-faults gatesim-faults-routed

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

GATESIM_KIT_FILES := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_, \
                       AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                       SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
GATESIM_CELLS     := $(foreach vt,R L SL,$(GATESIM_DIR)/cells/cells_$(vt).v)

# The kit models RVT alone. LVT and SLVT cells have the same functions, so
# run-time copies take their names, and the UDP tables, which every kit file
# repeats, are kept once in the RVT copy.
$(GATESIM_DIR)/cells/cells_%.v: $(GATESIM_KIT_FILES)
	mkdir -p $(@D)
	awk -v vt=$* '/^primitive /{skip = (vt != "R") || seen[$$2]++} !skip{print} /^endprimitive/{skip = 0}' $^ \
	    | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# -----------------------------------------------------------------------------
# Commands
# -----------------------------------------------------------------------------

ifndef synthesize
include tools/tools.mk
endif

# 1 top, 2 output folder, 3 source files
gatesim_synthesize = mkdir -p $(2) && \
                     DESIGN=$(1) SYNTH_DIR=$(2) RTL_FILES="$(3)" SDC_FILE=$(GATESIM_SDC) \
                     PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(GATESIM_THREADS) $(call synthesize,$(2)/synth.log)

# 4 simulator options, zero delay unless given
gatesim_poppy      = poppy sim $(or $(4),-nospecify) --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) \
                     --seed $(GATESIM_SEED) --top $(1) $(GATESIM_CELLS) $(3) $(GATESIM_BENCH_DIR)/$(1).sv > $(2) 2>&1

# 1 bench, 2 log, 3 design files: passes only on the bench's own PASS line
gatesim_pass       = mkdir -p $(dir $(2)); $(call gatesim_poppy,$(1),$(2),$(3),$(4)); status=$$?; \
                     grep -v '^ *Time:' $(2) | grep -v '^\[' | tail -n 12; \
                     if [ $$status -ne 0 ] || ! grep -q '^$(1): PASS$$' $(2); then \
                         echo "$(1): no pass on $(3), see $(2)"; exit 1; fi

# 1 bench, 2 log, 3 design files: passes only on the bench's own FAIL line
gatesim_fail       = mkdir -p $(dir $(2)); $(call gatesim_poppy,$(1),$(2),$(3),$(4)); status=$$?; \
                     grep -v '^ *Time:' $(2) | head -n 4; \
                     if [ $$status -eq 0 ] || ! grep -Eq '$(1): FAIL, [0-9]+ errors' $(2); then \
                         echo "$(1): did not fail on $(3), see $(2)"; exit 1; fi

# 1 log: both controllers took every delay of the file
gatesim_annotated  = test "$$(grep -c '^\[sdf\].*(0 not found.* parse errors 0;' $(1))" = 2 \
                     || { echo "$(1): delays not annotated"; exit 1; }

# 1 original, 2 changed copy: stops if the change was not made
gatesim_changed    = if cmp -s $(1) $(2); then echo "$(2): no change made"; exit 1; fi

# -----------------------------------------------------------------------------
# Clock controllers
# -----------------------------------------------------------------------------

# The flow's netlist is flat, so the controller is also synthesized alone with
# the block's script, and the bench runs it both alone and inside the block.
$(GATESIM_OCC): $(GATESIM_OCC_RTL) $(SYNTHESIS_SCRIPT)
	$(call gatesim_synthesize,lunette_dsk_occ,$(@D),$(GATESIM_OCC_RTL))

# Cell delays of the lone controller, without wires, at each corner
gatesim_libraries  = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
                       AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                       OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                       SEQ_$(vt)_$(1)_nldm_220123.lib))

$(GATESIM_DIR)/occ/delays_%.sdf: $(GATESIM_OCC)
	printf '%s\n' $(foreach library,$(call gatesim_libraries,$*),'read_liberty $(library)') \
	    'read_verilog $(GATESIM_OCC)' 'link_design lunette_dsk_occ' 'write_sdf -divider . $@' > $(@:.sdf=.tcl)
	sta -no_splash -exit $(@:.sdf=.tcl) > $(@:.sdf=.log) 2>&1 || { tail -n 20 $(@:.sdf=.log); exit 1; }

# Timing checks are off because the synchronizers sample test_mode and the
# trigger at any phase, and a violation there makes the cell model unknown
gatesim_timed      = +notimingchecks +tolerance_ns=0.02 \
                     -sdf max:occ_gate_tb.u_line_occ=$(1) -sdf max:occ_gate_tb.u_host_occ=$(1)

occ-gatesim: $(GATESIM_CELLS) $(GATESIM_OCC) $(GATESIM_NETLIST) $(GATESIM_DIR)/occ/delays_SS.sdf $(GATESIM_DIR)/occ/delays_FF.sdf
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_DIR)/occ/alone.log,$(GATESIM_OCC))
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_DIR)/occ/alone_SS.log,$(GATESIM_OCC),$(call gatesim_timed,$(GATESIM_DIR)/occ/delays_SS.sdf))
	$(call gatesim_annotated,$(GATESIM_DIR)/occ/alone_SS.log)
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_DIR)/occ/alone_FF.log,$(GATESIM_OCC),$(call gatesim_timed,$(GATESIM_DIR)/occ/delays_FF.sdf))
	$(call gatesim_annotated,$(GATESIM_DIR)/occ/alone_FF.log)
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_DIR)/occ/block.log,+define+WHOLE_BLOCK $(GATESIM_MACROS) $(GATESIM_NETLIST))

# -----------------------------------------------------------------------------
# Clock controllers in the routed block
# -----------------------------------------------------------------------------

GATESIM_ROUTED_NETLIST ?= $(or $(BUILD),build/flow)/final/lunette_dsk.v
GATESIM_ROUTED_SPEF    ?= $(GATESIM_ROUTED_NETLIST:.v=.spef)
GATESIM_ROUTED         := $(GATESIM_DIR)/routed
GATESIM_PHYSICAL       := (FILLER|FILLERxp5|TAPCELL|DECAPx(1|2|4|6|10))_ASAP7_75t_(R|L|SL)

# The final netlist still holds the fill and tap cells, which have no model and
# no Liberty. They are dropped from a copy, and one with a pin stops the run.
$(GATESIM_ROUTED)/lunette_dsk.v: $(GATESIM_ROUTED_NETLIST)
	mkdir -p $(@D)
	awk '/^ $(GATESIM_PHYSICAL) / { \
	         if ($$0 ~ /\(\);$$/) { dropped++; next } \
	         print "physical cell with pins: " $$0 > "/dev/stderr"; wired++ } \
	     { print } \
	     END { print dropped + 0 " physical cells dropped" > "$(@:.v=.log)"; exit wired > 0 }' $< > $@ \
	    || { rm -f $@; exit 1; }
	cat $(@:.v=.log)

# Cell and wire delays of the routed block at each corner, with the port drive
# and load of the interface, and the cells in the fan-in of each mux output
$(GATESIM_ROUTED)/delays_%.sdf: $(GATESIM_ROUTED)/lunette_dsk.v $(GATESIM_ROUTED_SPEF)
	printf '%s\n' $(foreach library,$(call gatesim_libraries,$*) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib,'read_liberty $(library)') \
	    'read_verilog $<' 'link_design lunette_dsk' 'read_spef $(GATESIM_ROUTED_SPEF)' \
	    'set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]' 'set_load 10 [all_outputs]' \
	    'report_parasitic_annotation -report_unannotated' 'write_sdf -divider . $@' \
	    'set clock_path [open $(@D)/clock_path_$*.txt w]' \
	    'foreach controller {u_line_occ u_host_occ} {' \
	    '    foreach cell [get_fanin -flat -only_cells -to [get_pins $$controller.u_mux.u_select/Y]] {' \
	    '        puts $$clock_path [get_full_name $$cell]' '    }' '}' 'close $$clock_path' > $(@:.sdf=.tcl)
	sta -no_splash -threads $(GATESIM_THREADS) -exit $(@:.sdf=.tcl) > $(@:.sdf=.log) 2>&1 \
	    || { tail -n 20 $(@:.sdf=.log); rm -f $@; exit 1; }
	$(call gatesim_clock_path,$(@D)/clock_path_$*.txt,$@,$(@:.sdf=.log)) || { rm -f $@; exit 1; }

# 1 clock path cells, 2 SDF, 3 delay log: both muxes and clock gates are
# listed, and every listed cell has parasitics at its outputs and delays in
# the file
GATESIM_CLOCK_CELLS := u_line_occ.u_gate.u_cell u_line_occ.u_mux.u_select u_host_occ.u_gate.u_cell u_host_occ.u_mux.u_select

gatesim_clock_path = awk -v sdf=$(2) -v required="$(GATESIM_CLOCK_CELLS)" \
                         'FILENAME == ARGV[1] { gsub(/\\/, ""); if ($$1 != "") need[$$1] = 1; next } \
                          /^Found [0-9]+ unannotated drivers/ { reported++; listing = 1; next } \
                          /^Found [0-9]+ partially unannotated drivers/ { reported++; listing = 0; if ($$2 != 0) bad++; next } \
                          listing { cell = $$1; gsub(/\\/, "", cell); sub(/\/[^\/]*$$/, "", cell); \
                                    if (cell in need) { print sdf ": no parasitics at " $$1; bad++ } next } \
                          /^  \(INSTANCE / { cell = $$2; gsub(/[\\)]/, "", cell); next } \
                          /\(IOPATH / && (cell in need) { timed[cell] = 1 } \
                          END { for (cell in need) { listed++; if (!(cell in timed)) { print sdf ": no delays for " cell; bad++ } } \
                                count = split(required, names, " "); \
                                for (item = 1; item <= count; item++) \
                                    if (!(names[item] in need)) { print sdf ": " names[item] " not on a clock path"; bad++ } \
                                if (reported != 2) { print sdf ": no parasitic report"; bad++ } \
                                print sdf ": " listed + 0 " clock path cells, " bad + 0 " faults"; exit bad > 0 }' \
                         $(1) $(3) $(2)

# 1 log: the block took every cell delay of the file. Wire delays are not
# counted, because the wires into the output ports have no load to take them.
gatesim_routed_annotated = awk '/^\[sdf\]/ { lines++ } \
                               /^\[sdf\]/ && /\(0 not found, 0 CELLTYPE mismatch\)/ && / 0 unresolved\)/ && /parse errors 0;/ \
                                   && !/coverage:/ && match($$0, /IOPATH [0-9]+ \([0-9]+ applied\)/) { \
                                   split(substr($$0, RSTART, RLENGTH), count, /[ (]+/); \
                                   if (count[2] > 0 && count[2] == count[3]) good++ } \
                               END { exit !(lines == 1 && good == 1) }' $(1) \
                           || { echo "$(1): delays not annotated"; exit 1; }

gatesim_routed_timed = +notimingchecks +tolerance_ns=0.02 -sdf max:occ_gate_tb.dut=$(1)

GATESIM_ROUTED_DESIGN := +define+WHOLE_BLOCK $(GATESIM_MACROS) $(GATESIM_ROUTED)/lunette_dsk.v

occ-gatesim-routed: $(GATESIM_CELLS) $(GATESIM_ROUTED)/lunette_dsk.v $(GATESIM_ROUTED)/delays_SS.sdf $(GATESIM_ROUTED)/delays_FF.sdf
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_ROUTED)/zero.log,$(GATESIM_ROUTED_DESIGN))
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_ROUTED)/routed_SS.log,$(GATESIM_ROUTED_DESIGN),$(call gatesim_routed_timed,$(GATESIM_ROUTED)/delays_SS.sdf))
	$(call gatesim_routed_annotated,$(GATESIM_ROUTED)/routed_SS.log)
	$(call gatesim_pass,occ_gate_tb,$(GATESIM_ROUTED)/routed_FF.log,$(GATESIM_ROUTED_DESIGN),$(call gatesim_routed_timed,$(GATESIM_ROUTED)/delays_FF.sdf))
	$(call gatesim_routed_annotated,$(GATESIM_ROUTED)/routed_FF.log)

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------

reset-xsim: $(GATESIM_CELLS) $(GATESIM_NETLIST)
	$(call gatesim_pass,reset_x_tb,$(GATESIM_DIR)/reset/reset.log,$(GATESIM_MACROS) $(GATESIM_NETLIST))

# -----------------------------------------------------------------------------
# Faulty inputs
# -----------------------------------------------------------------------------

# Each bench must fail on a netlist with a known fault
GATESIM_ENABLE    := $(GATESIM_FAULTS)/enable_high
GATESIM_PULSES    := $(GATESIM_FAULTS)/three_pulses
GATESIM_RING      := $(GATESIM_FAULTS)/ring_reset

gatesim-faults: $(GATESIM_CELLS) $(GATESIM_OCC)
	mkdir -p $(GATESIM_ENABLE)
	sed -E "s/\.ENA\([^)]*\)/.ENA(1'b1)/" $(GATESIM_OCC) > $(GATESIM_ENABLE)/lunette_dsk_occ.v
	$(call gatesim_changed,$(GATESIM_OCC),$(GATESIM_ENABLE)/lunette_dsk_occ.v)
	$(call gatesim_fail,occ_gate_tb,$(GATESIM_ENABLE)/sim.log,$(GATESIM_ENABLE)/lunette_dsk_occ.v)

	mkdir -p $(GATESIM_PULSES)/rtl
	cp $(GATESIM_OCC_RTL) $(GATESIM_PULSES)/rtl/
	sed -i "s/|| pulse_count_q == 2'd1;/|| pulse_count_q == 2'd1 || pulse_count_q == 2'd2;/" \
	    $(GATESIM_PULSES)/rtl/lunette_dsk_occ.sv
	$(call gatesim_changed,$(GATESIM_RTL_DIR)/lunette_dsk_occ.sv,$(GATESIM_PULSES)/rtl/lunette_dsk_occ.sv)
	$(call gatesim_synthesize,lunette_dsk_occ,$(GATESIM_PULSES),$(addprefix $(GATESIM_PULSES)/rtl/,$(notdir $(GATESIM_OCC_RTL))))
	$(call gatesim_fail,occ_gate_tb,$(GATESIM_PULSES)/sim.log,$(GATESIM_PULSES)/lunette_dsk_occ.v)

	mkdir -p $(GATESIM_RING)/rtl
	cp $(GATESIM_RTL) $(GATESIM_RING)/rtl/
	sed -i "/^ *ring_out_valid <= 1'b0;/d" $(GATESIM_RING)/rtl/lunette_dsk_ring.sv
	$(call gatesim_changed,$(GATESIM_RTL_DIR)/lunette_dsk_ring.sv,$(GATESIM_RING)/rtl/lunette_dsk_ring.sv)
	$(call gatesim_synthesize,lunette_dsk,$(GATESIM_RING),$(addprefix $(GATESIM_RING)/rtl/,$(notdir $(GATESIM_RTL))))
	$(call gatesim_fail,reset_x_tb,$(GATESIM_RING)/sim.log,$(GATESIM_MACROS) $(GATESIM_RING)/lunette_dsk.v)

# -----------------------------------------------------------------------------
# Faulty routed inputs
# -----------------------------------------------------------------------------

GATESIM_ROUTED_FAULTS := $(GATESIM_ROUTED)/faults
GATESIM_ROUTED_SDF    := $(GATESIM_ROUTED)/delays_SS.sdf
GATESIM_LATE_SELECT   := $(GATESIM_ROUTED_FAULTS)/late_select
GATESIM_ROUTED_ENABLE := $(GATESIM_ROUTED_FAULTS)/enable_high
GATESIM_UNTIMED_GATE  := $(GATESIM_ROUTED_FAULTS)/untimed_gate

gatesim-faults-routed: $(GATESIM_CELLS) $(GATESIM_ROUTED)/lunette_dsk.v $(GATESIM_ROUTED_SDF)
	mkdir -p $(GATESIM_ROUTED_ENABLE)
	sed -E "s/\.ENA\([^)]*\)/.ENA(1'b1)/" $(GATESIM_ROUTED)/lunette_dsk.v > $(GATESIM_ROUTED_ENABLE)/lunette_dsk.v
	$(call gatesim_changed,$(GATESIM_ROUTED)/lunette_dsk.v,$(GATESIM_ROUTED_ENABLE)/lunette_dsk.v)
	$(call gatesim_fail,occ_gate_tb,$(GATESIM_ROUTED_ENABLE)/sim.log,+define+WHOLE_BLOCK $(GATESIM_MACROS) \
	    $(GATESIM_ROUTED_ENABLE)/lunette_dsk.v,$(call gatesim_routed_timed,$(GATESIM_ROUTED_SDF)))

# Each select arrives 4 ns late, so it changes while scan_clk is high
	mkdir -p $(GATESIM_LATE_SELECT)
	sed -E '/^ *\(INTERCONNECT [^ ]+ u_(line|host)_occ\\\.u_mux\\\.u_select\.B2 /s/\([0-9.]*::[0-9.]*\)/(4000::4000)/g' \
	    $(GATESIM_ROUTED_SDF) > $(GATESIM_LATE_SELECT)/delays_SS.sdf
	$(call gatesim_changed,$(GATESIM_ROUTED_SDF),$(GATESIM_LATE_SELECT)/delays_SS.sdf)
	$(call gatesim_fail,occ_gate_tb,$(GATESIM_LATE_SELECT)/sim.log,$(GATESIM_ROUTED_DESIGN), \
	    $(call gatesim_routed_timed,$(GATESIM_LATE_SELECT)/delays_SS.sdf))

# The line clock gate is renamed in the delay file, so it runs untimed
	mkdir -p $(GATESIM_UNTIMED_GATE)
	sed 's/(INSTANCE u_line_occ\\\.u_gate\\\.u_cell)/(INSTANCE u_line_occ\\.u_gate\\.u_spare)/' \
	    $(GATESIM_ROUTED_SDF) > $(GATESIM_UNTIMED_GATE)/delays_SS.sdf
	$(call gatesim_changed,$(GATESIM_ROUTED_SDF),$(GATESIM_UNTIMED_GATE)/delays_SS.sdf)
	if ( $(call gatesim_clock_path,$(GATESIM_ROUTED)/clock_path_SS.txt,$(GATESIM_UNTIMED_GATE)/delays_SS.sdf,$(GATESIM_ROUTED)/delays_SS.log) ); then \
	    echo "$(GATESIM_UNTIMED_GATE): clock path taken as timed"; exit 1; fi
	$(call gatesim_poppy,occ_gate_tb,$(GATESIM_UNTIMED_GATE)/sim.log,$(GATESIM_ROUTED_DESIGN), \
	    $(call gatesim_routed_timed,$(GATESIM_UNTIMED_GATE)/delays_SS.sdf)); grep '^\[sdf\]' $(GATESIM_UNTIMED_GATE)/sim.log | cut -c 1-160
	if ( $(call gatesim_routed_annotated,$(GATESIM_UNTIMED_GATE)/sim.log) ); then \
	    echo "$(GATESIM_UNTIMED_GATE): delays taken as annotated"; exit 1; fi

# An include must not take the including Makefile's default target
.DEFAULT_GOAL     := $(GATESIM_GOAL)
