# =============================================================================
# handoff.mk : hand-off views and SDC against flat timing of the block
# =============================================================================

HANDOFF_GOAL      := $(.DEFAULT_GOAL)
HANDOFF_DIR       ?= $(or $(BUILD),build/flow)/handoff
HANDOFF_THREADS   ?= 2
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7

# The views just built by default. views/ is held equal to them by the
# sign-off's rebuilt entries, and VIEWS_DIR=views checks the committed copies.
VIEWS_DIR         ?= $(HANDOFF_DIR)
VIEWS_CHECK_DIR   ?= $(HANDOFF_DIR)/check
VIEWS_FAULT_DIR   ?= $(VIEWS_CHECK_DIR)/faults
VIEWS_NETLIST     := $(HANDOFF_DIR)/lunette_dsk_nofill.v

# A reset input and the clock of the other domain whose reset synchronizer it
# clears, for the fault of a missing removal arc
VIEWS_REMOVAL_ARC ?= host_rst_n line_clk

SDC_CHECK_DIR     ?= $(HANDOFF_DIR)/sdc_check
MODE_SDC_PREFIX   ?= constraints/lunette_dsk_
SDC_FAULT_DIR     ?= $(SDC_CHECK_DIR)/faults
SDC_CASES         := $(foreach mode,func shift capture,$(mode)_ss $(mode)_ff)

.PHONY: views-check views-fault sdc-check sdc-fault

views_check        = python3 flow/check_views.py $(1) --platform $(PLATFORM_DIR) --netlist $(VIEWS_NETLIST) \
                     --threads $(HANDOFF_THREADS)

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

# Each corner's flat figures are kept, since the view runs and the faulty
# views below all compare against them
$(VIEWS_CHECK_DIR)/flat_%.rpt: $(VIEWS_NETLIST) $(HANDOFF_DIR)/lunette_dsk_%.spef $(HANDOFF_DIR)/model_func_%.sdc \
                               flow/check_views.py flow/kit_libraries.py flow/check_views.tcl
	$(call views_check,flat) --corner $* --spef $(HANDOFF_DIR)/lunette_dsk_$*.spef \
	    --sdc $(HANDOFF_DIR)/model_func_$*.sdc --out $@

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# 1 corner, 2 Liberty view, 3 folder
views_compare      = { $(call views_check,view) --corner $(1) --sdc $(HANDOFF_DIR)/model_func_$(1).sdc --liberty $(2) \
                       --flat $(VIEWS_CHECK_DIR)/flat_$(1).rpt --out $(3)/view_$(1).rpt \
                     && python3 flow/check_views.py compare --flat $(VIEWS_CHECK_DIR)/flat_$(1).rpt \
                       --view $(3)/view_$(1).rpt --table $(3)/table_$(1).rpt; }

views-check: $(VIEWS_DIR)/lunette_dsk_ss.lib $(VIEWS_DIR)/lunette_dsk_ff.lib \
             $(VIEWS_CHECK_DIR)/flat_ss.rpt $(VIEWS_CHECK_DIR)/flat_ff.rpt
	@status=0; \
	for corner in ss ff; do \
	    $(call views_compare,$$corner,$(VIEWS_DIR)/lunette_dsk_$$corner.lib,$(VIEWS_CHECK_DIR)) || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "views-check: FAIL, see $(VIEWS_CHECK_DIR)"; exit 1; fi; \
	echo "views-check: PASS"

# -----------------------------------------------------------------------------
# Faulty views
# -----------------------------------------------------------------------------

# 1 check, 2 its output, 3 pattern that the output must show: passes only
# when the check fails for the expected reason
views_fails        = if $(1) > $(2) 2>&1; then tail -n 5 $(2); echo "$(2): the check passed a faulty view"; exit 1; fi; \
                     grep -E '$(3)' $(2) | head -n 3; \
                     grep -Eq '$(3)' $(2) || { tail -n 5 $(2); echo "$(2): failed without '$(3)'"; exit 1; }

# 1 Liberty view, 2 copy, 3 pattern of the group's first line, 4 pattern of
# a line before it: the copy lacks that group, braces and all
views_drop         = GROUP='$(3)' AFTER='$(4)' awk ' \
                       !armed && $$0 ~ ENVIRON["AFTER"] { armed = 1 } \
                       armed == 1 && $$0 ~ ENVIRON["GROUP"] { armed = 2; depth = 0 } \
                       armed == 2 { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) armed = 3; next } \
                       { print }' $(1) > $(2); \
                     if cmp -s $(1) $(2); then echo "$(2): no change made"; exit 1; fi

# 1 Liberty view, 2 copy, 3 port, 4 related clock, 5 timing type: the copy
# lacks that timing group of the port
views_drop_arc     = PORT='pin("$(strip $(3))")' CLOCK='related_pin : "$(strip $(4))";' TYPE='timing_type : $(strip $(5));' awk ' \
                       /^ *pin\(/ { inside = index($$0, ENVIRON["PORT"]) > 0 } \
                       inside && !held && /^ *timing\(\) \{/ { held = 1; depth = 0; text = ""; clock = 0; type = 0 } \
                       held { text = text $$0 "\n"; clock += index($$0, ENVIRON["CLOCK"]) > 0; \
                              type += index($$0, ENVIRON["TYPE"]) > 0; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
                              if (depth <= 0) { held = 0; if (!clock || !type) printf "%s", text }; next } \
                       { print }' $(1) > $(2); \
                     if cmp -s $(1) $(2); then echo "$(2): no change made"; exit 1; fi

views-fault: $(VIEWS_DIR)/lunette_dsk_ss.lib $(VIEWS_DIR)/lunette_dsk_ff.lib \
             $(VIEWS_CHECK_DIR)/flat_ss.rpt $(VIEWS_CHECK_DIR)/flat_ff.rpt
	mkdir -p $(VIEWS_FAULT_DIR)

	# SS view in place of the FF one
	$(call views_fails,$(call views_compare,ff,$(VIEWS_DIR)/lunette_dsk_ss.lib,$(VIEWS_FAULT_DIR)/wrong_corner), \
	    $(VIEWS_FAULT_DIR)/wrong_corner.log,^FAIL .*: view .* ps. flat .* ps)

	# Hold arc of one input removed
	$(call views_drop,$(VIEWS_DIR)/lunette_dsk_ss.lib,$(VIEWS_FAULT_DIR)/no_hold.lib,timing\(\) \{,pin\("line_data\[0\]"\))
	$(call views_fails,$(call views_compare,ss,$(VIEWS_FAULT_DIR)/no_hold.lib,$(VIEWS_FAULT_DIR)/no_hold), \
	    $(VIEWS_FAULT_DIR)/no_hold.log,^FAIL missing arc line_data\[0\] line_clk hold_)

	# Output port removed
	$(call views_drop,$(VIEWS_DIR)/lunette_dsk_ss.lib,$(VIEWS_FAULT_DIR)/no_port.lib,pin\("host_valid"\),^ *cell)
	$(call views_fails,$(call views_compare,ss,$(VIEWS_FAULT_DIR)/no_port.lib,$(VIEWS_FAULT_DIR)/no_port), \
	    $(VIEWS_FAULT_DIR)/no_port.log,^check_views: FAIL sta ended .*host_valid)

	# Figure that does not read
	sed -E '0,/^arc / s/^(arc .*) -?[0-9]+\.[0-9]+$$/\1 n\/a/' $(VIEWS_FAULT_DIR)/no_hold/view_ss.rpt > $(VIEWS_FAULT_DIR)/garbled.rpt
	if cmp -s $(VIEWS_FAULT_DIR)/no_hold/view_ss.rpt $(VIEWS_FAULT_DIR)/garbled.rpt; then echo "$(VIEWS_FAULT_DIR)/garbled.rpt: no change made"; exit 1; fi
	$(call views_fails,python3 flow/check_views.py compare --flat $(VIEWS_CHECK_DIR)/flat_ss.rpt \
	    --view $(VIEWS_FAULT_DIR)/garbled.rpt --table $(VIEWS_FAULT_DIR)/garbled_table.rpt, \
	    $(VIEWS_FAULT_DIR)/garbled.log,^check_views: FAIL .*unread line)

	# Removal arc of a reset input into the other clock domain removed
	$(if $(VIEWS_REMOVAL_ARC),$(call views_drop_arc,$(VIEWS_DIR)/lunette_dsk_ff.lib,$(VIEWS_FAULT_DIR)/no_removal.lib, \
	    $(word 1,$(VIEWS_REMOVAL_ARC)),$(word 2,$(VIEWS_REMOVAL_ARC)),hold_rising))
	$(if $(VIEWS_REMOVAL_ARC),$(call views_fails,$(call views_compare,ff,$(VIEWS_FAULT_DIR)/no_removal.lib,$(VIEWS_FAULT_DIR)/no_removal), \
	    $(VIEWS_FAULT_DIR)/no_removal.log,^FAIL missing arc $(word 1,$(VIEWS_REMOVAL_ARC)) $(word 2,$(VIEWS_REMOVAL_ARC)) hold_rise))

	@echo "views-fault: PASS, the check failed on every faulty view"

# -----------------------------------------------------------------------------
# Stand-alone SDC
# -----------------------------------------------------------------------------

# Port slack of the routed block under a mode's own constraints (block_*) and
# under the stand-alone file of that mode and corner (sdc_*). The sessions
# take about two minutes each, so run them with make -j.
sdc_corner         = $(lastword $(subst _, ,$(1)))
sdc_mode           = $(firstword $(subst _, ,$(1)))
sdc_budgets        = python3 flow/check_views.py budgets --platform $(PLATFORM_DIR) --netlist $(VIEWS_NETLIST) --threads 1 \
                     --corner $(call sdc_corner,$(1)) --spef $(HANDOFF_DIR)/lunette_dsk_$(call sdc_corner,$(1)).spef \
                     --sdc $(2) --out $(3)

$(SDC_CHECK_DIR)/block_%.rpt: $(VIEWS_NETLIST) $(HANDOFF_DIR)/lunette_dsk_ss.spef $(HANDOFF_DIR)/lunette_dsk_ff.spef \
                              $(wildcard constraints/*.sdc) flow/check_views.py flow/kit_libraries.py flow/check_views.tcl
	$(call sdc_budgets,$*,$(MODE_SDC_PREFIX)$(call sdc_mode,$*).sdc,$@)

$(SDC_CHECK_DIR)/sdc_%.rpt: $(HANDOFF_DIR)/lunette_dsk_%.sdc $(VIEWS_NETLIST) $(HANDOFF_DIR)/lunette_dsk_ss.spef \
                            $(HANDOFF_DIR)/lunette_dsk_ff.spef flow/check_views.py flow/kit_libraries.py flow/check_views.tcl
	$(call sdc_budgets,$*,$<,$@)

sdc-check: $(foreach case,$(SDC_CASES),$(SDC_CHECK_DIR)/block_$(case).rpt $(SDC_CHECK_DIR)/sdc_$(case).rpt)
	@status=0; \
	for case in $(SDC_CASES); do \
	    echo "$$case:"; \
	    python3 flow/check_views.py compare-budgets --reference $(SDC_CHECK_DIR)/block_$$case.rpt \
	        --candidate $(SDC_CHECK_DIR)/sdc_$$case.rpt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "sdc-check: FAIL, see $(SDC_CHECK_DIR)"; exit 1; fi; \
	echo "sdc-check: PASS"

# -----------------------------------------------------------------------------
# Faulty SDC
# -----------------------------------------------------------------------------

# 1 fault, the func SS file with one change timed and compared
sdc_compare        = { $(call sdc_budgets,func_ss,$(SDC_FAULT_DIR)/$(1).sdc,$(SDC_FAULT_DIR)/$(1).rpt) \
                     && python3 flow/check_views.py compare-budgets --reference $(SDC_CHECK_DIR)/block_func_ss.rpt \
                       --candidate $(SDC_FAULT_DIR)/$(1).rpt; }

# 1 fault, 2 command that writes the changed file from the good one
sdc_plant          = $(2) $(HANDOFF_DIR)/lunette_dsk_func_ss.sdc > $(SDC_FAULT_DIR)/$(1).sdc; \
                     if cmp -s $(HANDOFF_DIR)/lunette_dsk_func_ss.sdc $(SDC_FAULT_DIR)/$(1).sdc; then \
                         echo "$(SDC_FAULT_DIR)/$(1).sdc: no change made"; exit 1; fi

SDC_TIGHTEN        = awk '/^set_output_delay -clock host_clk -max/ { $$5 = sprintf("%.1f", $$5 + 2.0) } { print }'

sdc-fault: $(HANDOFF_DIR)/lunette_dsk_func_ss.sdc $(SDC_CHECK_DIR)/block_func_ss.rpt
	mkdir -p $(SDC_FAULT_DIR)

	# Output budget of the host data 2 ps tighter
	$(call sdc_plant,tight_output,$(SDC_TIGHTEN))
	$(call views_fails,$(call sdc_compare,tight_output),$(SDC_FAULT_DIR)/tight_output.log,^FAIL host_data\[[0-9]+\] max: )

	# Clocks left ideal
	$(call sdc_plant,ideal_clocks,sed '/^set_propagated_clock/d')
	$(call views_fails,$(call sdc_compare,ideal_clocks),$(SDC_FAULT_DIR)/ideal_clocks.log,^FAIL host_data\[[0-9]+\] m(ax|in): )

	# Sign-off procedure left in
	$(call sdc_plant,procedure_call,sed -E 's/^(set_input_delay +)-clock line_clk (-max .*)$$/\1{*}[at_mean_arrival line_clk] \2/')
	$(call views_fails,$(call sdc_compare,procedure_call),$(SDC_FAULT_DIR)/procedure_call.log,^check_views: FAIL openroad ended .*at_mean_arrival)

	@echo "sdc-fault: PASS, the check failed on every faulty SDC"

# An include must not take the including Makefile's default target
.DEFAULT_GOAL     := $(HANDOFF_GOAL)
