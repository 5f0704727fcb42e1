# Design checks beyond sign-off

CHECKS_BUILD := build/checks
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
OPENROAD ?= openroad
VERILATOR ?= verilator
CHECK_THREADS ?= 4
TIME_CHECK = /usr/bin/time -f "$@: %e s wall, %M KB"
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach flavour,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
MEMORY_LEFS := $(foreach memory,fakeram7_256x256 fakeram_256x128 fakeram7_256x32,$(KIT_LEF)/$(memory).lef)
MEMORY_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv tb/models/fakeram7_256x32.sv

# The layout judged is the final one, after the clock slew stage
CHECKED_LAYOUT ?= build/flow/slew_eco
VT_INPUT ?= $(CHECKED_LAYOUT)/6_final.def
UTILISATION_DEF ?= build/flow/place/3_place.def
UTILISATION_LEFS ?= $(CELL_LEFS) $(MEMORY_LEFS)
TRUNK_INPUT ?= $(CHECKED_LAYOUT)/6_final.def
TRUNK_LEFS ?= $(KIT_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MEMORY_LEFS)
SCAN_NETLIST ?= $(CHECKED_LAYOUT)/6_final_logic.v
SCAN_STITCH_LOG ?= build/flow/place/place.log
RESET_X_LIST ?= rtl/files.f
RESET_X_SEED ?= 1
VIEWS_DIR ?= $(CHECKED_LAYOUT)/views
VIEWS_TOLERANCE_PS ?= 10

INPUT_CHECK = @test -f $(1) || { echo "$@: FAIL input $(1) is missing"; exit 1; }
EXPECT_FAIL = echo "$@: the check passed the bad input"; exit 1
TRUNK_RUN = $(OPENROAD) -exit -no_init -no_splash -threads 1 checks/trunk_report.tcl
SCAN_RUN = $(PYTHON) checks/scan_shift.py --macros $(MEMORY_MODELS) \
  --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell --jobs $(CHECK_THREADS) --verilator $(VERILATOR)
VIEWS_FILES = $(foreach file,cdef_search.lef cdef_search.v cdef_search_SS_aged.lib cdef_search_TT.lib \
  cdef_search_FF.lib cdef_search_func.sdc cdef_search_shift.sdc port_timing_SS_aged.txt \
  port_timing_SS_aged.sdc,$(VIEWS_DIR)/$(file))
VIEWS_RUN = $(PYTHON) checks/view_agreement.py --lef $(VIEWS_DIR)/cdef_search.lef --netlist $(VIEWS_DIR)/cdef_search.v \
  --lib SS_aged=$(1) TT=$(VIEWS_DIR)/cdef_search_TT.lib FF=$(VIEWS_DIR)/cdef_search_FF.lib \
  --sdc func=$(VIEWS_DIR)/cdef_search_func.sdc shift=$(VIEWS_DIR)/cdef_search_shift.sdc \
  --timing $(VIEWS_DIR)/port_timing_SS_aged.txt --timing-lib SS_aged --timing-sdc $(VIEWS_DIR)/port_timing_SS_aged.sdc \
  --tolerance $(VIEWS_TOLERANCE_PS)
RESET_X_RUN = $(POPPY) sim tb/models/asap7_cells.sv $(MEMORY_MODELS) checks/reset_x.sv --top reset_x_tb \
  --seed $(RESET_X_SEED) --threads 1 --build-threads 1

.PHONY: checks check-vt check-vt-fault check-utilisation check-utilisation-fault check-trunks check-trunks-fault \
  check-scan check-scan-fault check-reset-x check-reset-x-fault check-views check-views-fault

checks: check-vt check-utilisation check-trunks check-scan check-reset-x check-views

# SLVT share of the standard cells
check-vt:
	$(call INPUT_CHECK,$(VT_INPUT))
	$(TIME_CHECK) $(PYTHON) checks/vt_share.py $(VT_INPUT)

# Show that the share check fails when every other LVT cell turns SLVT
check-vt-fault:
	$(call INPUT_CHECK,$(VT_INPUT))
	mkdir -p $(CHECKS_BUILD)/vt
	awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} \
	  inside && /_ASAP7_75t_L / && ++count % 2 {sub(/_ASAP7_75t_L /, "_ASAP7_75t_SL ")} {print}' \
	  $(VT_INPUT) >$(CHECKS_BUILD)/vt/slvt.def
	if $(TIME_CHECK) $(PYTHON) checks/vt_share.py $(CHECKS_BUILD)/vt/slvt.def >$(CHECKS_BUILD)/vt/fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/vt/fault.log; $(EXPECT_FAIL); fi
	cat $(CHECKS_BUILD)/vt/fault.log
	grep -q "FAIL SLVT share" $(CHECKS_BUILD)/vt/fault.log
	echo "$@: the check failed on the SLVT-heavy design, as it must"

# Utilisation of the placed core against the outline's 56%
check-utilisation:
	$(call INPUT_CHECK,$(UTILISATION_DEF))
	$(TIME_CHECK) $(PYTHON) checks/utilisation.py $(UTILISATION_DEF) --lef $(UTILISATION_LEFS)

# Show that it fails on a core made 14% taller by one extra row
check-utilisation-fault:
	$(call INPUT_CHECK,$(UTILISATION_DEF))
	mkdir -p $(CHECKS_BUILD)/utilisation
	awk '/^DIEAREA/ {top = $$8} /^ROW / && !site {site = $$3; x = $$4; columns = $$8; step = $$12} \
	  !/^ROW / && site && !done {printf "ROW ROW_extra %s %d %d N DO %d BY 1 STEP %d 0 ;\n", \
	  site, x, int(top * 1.14 / 270) * 270, columns, step; done = 1} {print}' \
	  $(UTILISATION_DEF) >$(CHECKS_BUILD)/utilisation/tall.def
	if $(TIME_CHECK) $(PYTHON) checks/utilisation.py $(CHECKS_BUILD)/utilisation/tall.def --lef $(UTILISATION_LEFS) \
	  >$(CHECKS_BUILD)/utilisation/fault.log 2>&1; then cat $(CHECKS_BUILD)/utilisation/fault.log; $(EXPECT_FAIL); fi
	cat $(CHECKS_BUILD)/utilisation/fault.log
	grep -q "FAIL utilisation" $(CHECKS_BUILD)/utilisation/fault.log
	echo "$@: the check failed on the taller core, as it must"

# Clock trunk wire on M6 and M7
check-trunks:
	$(call INPUT_CHECK,$(TRUNK_INPUT))
	TRUNK_LEFS="$(TRUNK_LEFS)" TRUNK_INPUT=$(TRUNK_INPUT) TRUNK_GATES="u_gate_datapath.* u_gate_select.* u_front.u_direction_gate.*" \
	  $(TIME_CHECK) $(TRUNK_RUN)

# Route the kit's gcd example, with the clock trunks allowed from the layer
# in the folder's name
TRUNK_GCD = $(CHECKS_BUILD)/trunks/gcd_$(1)/results/asap7/gcd/base/5_route.odb

$(CHECKS_BUILD)/trunks/gcd_%/results/asap7/gcd/base/5_route.odb:
	mkdir -p $(CHECKS_BUILD)/trunks/gcd_$*
	cd $(CHECKS_BUILD)/trunks/gcd_$* && $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$$PWD NUM_CORES=$(CHECK_THREADS) \
	  MIN_CLK_ROUTING_LAYER=$* route >flow.log 2>&1 || (tail -20 flow.log; exit 1)

# Show that it fails on the gcd clock routed on M4 and M5
check-trunks-fault: $(call TRUNK_GCD,M4)
	if TRUNK_INPUT=$(call TRUNK_GCD,M4) TRUNK_CLOCKS=clk $(TIME_CHECK) $(TRUNK_RUN) \
	  >$(CHECKS_BUILD)/trunks/fault.log 2>&1; then cat $(CHECKS_BUILD)/trunks/fault.log; $(EXPECT_FAIL); fi
	grep "^trunk_report\\|s wall" $(CHECKS_BUILD)/trunks/fault.log
	grep -q "FAIL trunk share" $(CHECKS_BUILD)/trunks/fault.log
	echo "$@: the check failed on the trunk below M6, as it must"

# Scan shift through every chain of the stitched netlist
check-scan:
	$(call INPUT_CHECK,$(SCAN_NETLIST))
	$(TIME_CHECK) $(SCAN_RUN) $(SCAN_NETLIST) --stitch-log $(SCAN_STITCH_LOG) --out $(CHECKS_BUILD)/scan/placed

# Show that it fails on a netlist with the scan inputs of two flops swapped,
# both in tracing and, simulated all the same, in the shift
check-scan-fault:
	$(call INPUT_CHECK,$(SCAN_NETLIST))
	mkdir -p $(CHECKS_BUILD)/scan/fault
	$(PYTHON) checks/swap_scan_inputs.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan/fault/swapped.v
	if $(TIME_CHECK) $(SCAN_RUN) $(CHECKS_BUILD)/scan/fault/swapped.v --stitch-log $(SCAN_STITCH_LOG) \
	  --simulate-anyway --out $(CHECKS_BUILD)/scan/fault >$(CHECKS_BUILD)/scan/fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/scan/fault.log; $(EXPECT_FAIL); fi
	grep "FAIL\\|s wall" $(CHECKS_BUILD)/scan/fault.log
	grep -q "^scan_shift: FAIL chain" $(CHECKS_BUILD)/scan/fault.log
	grep -q "^scan_shift: chain [0-9]* FAIL" $(CHECKS_BUILD)/scan/fault.log
	echo "$@: the check failed on the swapped scan inputs, as it must"

# No X or Z on the control outputs after reset, in the four-state simulator
check-reset-x:
	$(call INPUT_CHECK,$(RESET_X_LIST))
	mkdir -p $(CHECKS_BUILD)/reset_x
	$(TIME_CHECK) $(RESET_X_RUN) -f $(RESET_X_LIST) >$(CHECKS_BUILD)/reset_x/rtl.log 2>&1 \
	  || (grep "reset_x_tb\|rror" $(CHECKS_BUILD)/reset_x/rtl.log | head -20; exit 1)
	grep "^reset_x_tb" $(CHECKS_BUILD)/reset_x/rtl.log
	grep -q "^reset_x_tb: PASS" $(CHECKS_BUILD)/reset_x/rtl.log
	tail -1 $(CHECKS_BUILD)/reset_x/rtl.log

# Show that it fails when preset_last loses its reset
check-reset-x-fault:
	$(call INPUT_CHECK,$(RESET_X_LIST))
	mkdir -p $(CHECKS_BUILD)/reset_x/fault
	sed '/^ *preset_last <= 1.b0;$$/d' rtl/cdef_preset_out.sv >$(CHECKS_BUILD)/reset_x/fault/cdef_preset_out.sv
	! cmp -s rtl/cdef_preset_out.sv $(CHECKS_BUILD)/reset_x/fault/cdef_preset_out.sv
	sed 's#^rtl/cdef_preset_out.sv$$#$(CHECKS_BUILD)/reset_x/fault/cdef_preset_out.sv#' $(RESET_X_LIST) \
	  >$(CHECKS_BUILD)/reset_x/fault/files.f
	grep -q "^$(CHECKS_BUILD)/reset_x/fault/cdef_preset_out.sv$$" $(CHECKS_BUILD)/reset_x/fault/files.f
	if $(TIME_CHECK) $(RESET_X_RUN) -f $(CHECKS_BUILD)/reset_x/fault/files.f >$(CHECKS_BUILD)/reset_x/fault.log 2>&1; then \
	  grep "^reset_x_tb" $(CHECKS_BUILD)/reset_x/fault.log; $(EXPECT_FAIL); fi
	grep -m2 "reset_x_tb: at" $(CHECKS_BUILD)/reset_x/fault.log
	grep "samples\|FAIL" $(CHECKS_BUILD)/reset_x/fault.log
	echo "$@: the check failed on the missing reset, as it must"

# Ports of every view, and the slow model's port timing against the layout's
check-views:
	@for file in $(VIEWS_FILES); do test -f $$file || { echo "$@: FAIL input $$file is missing"; exit 1; }; done
	$(TIME_CHECK) $(call VIEWS_RUN,$(VIEWS_DIR)/cdef_search_SS_aged.lib)

# Show that it fails on a slow model with preset_ready dropped and the setup
# of recon_valid moved by 50 ps, and on one whose scan_en is timed by
# neither the model nor the layout
check-views-fault:
	@for file in $(VIEWS_FILES); do test -f $$file || { echo "$@: FAIL input $$file is missing"; exit 1; }; done
	mkdir -p $(CHECKS_BUILD)/views
	$(PYTHON) checks/break_liberty.py $(VIEWS_DIR)/cdef_search_SS_aged.lib $(CHECKS_BUILD)/views/bad_SS_aged.lib \
	  --drop preset_ready --shift recon_valid --by 50
	if $(TIME_CHECK) $(call VIEWS_RUN,$(CHECKS_BUILD)/views/bad_SS_aged.lib) >$(CHECKS_BUILD)/views/fault.log 2>&1; then \
	  cat $(CHECKS_BUILD)/views/fault.log; $(EXPECT_FAIL); fi
	cat $(CHECKS_BUILD)/views/fault.log
	grep -q "FAIL Liberty SS_aged lacks 1 ports: preset_ready" $(CHECKS_BUILD)/views/fault.log
	grep -q "FAIL recon_valid setup_rising rise: .* off by +50" $(CHECKS_BUILD)/views/fault.log
	echo "$@: the check failed on the bad slow model, as it must"
	$(PYTHON) checks/break_liberty.py $(VIEWS_DIR)/cdef_search_SS_aged.lib $(CHECKS_BUILD)/views/untimed_SS_aged.lib \
	  --untime scan_en
	awk '$$1 == "scan_en" {for (i = 3; i <= NF; i++) $$i = "INF"} {print}' $(VIEWS_DIR)/port_timing_SS_aged.txt \
	  >$(CHECKS_BUILD)/views/untimed_port_timing.txt
	grep -q "^scan_en input INF INF INF INF INF INF INF INF$$" $(CHECKS_BUILD)/views/untimed_port_timing.txt
	if $(TIME_CHECK) $(subst $(VIEWS_DIR)/port_timing_SS_aged.txt,$(CHECKS_BUILD)/views/untimed_port_timing.txt,$(call \
	  VIEWS_RUN,$(CHECKS_BUILD)/views/untimed_SS_aged.lib)) >$(CHECKS_BUILD)/views/untimed.log 2>&1; then \
	  cat $(CHECKS_BUILD)/views/untimed.log; $(EXPECT_FAIL); fi
	grep "scan_en" $(CHECKS_BUILD)/views/untimed.log
	grep -q "FAIL scan_en setup_rising rise: neither the Liberty nor the database times it" $(CHECKS_BUILD)/views/untimed.log
	echo "$@: the check failed on a port that nothing times, as it must"
