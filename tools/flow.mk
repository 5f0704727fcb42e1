# Implementation flow: synthesis with gatesyn, layout with laypnr, equivalence with eqcheck

FLOW_THREADS ?= 8
PYTHON ?= python3
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
SIGNOFF_VARS ?=
FLOW_HOME ?= /opt/orfs/flow

LIB_BUILD := build/lib
FLOW_BUILD := build/flow
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The RTL file list, or the flow's own stub until the RTL is integrated
RTL_LIST := $(if $(wildcard rtl/files.f),rtl/files.f,$(FLOW_BUILD)/stub/files.f)
RTL_FILES = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST))

AGED_LIBS := $(foreach flavour,LVT SLVT RVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(LIB_BUILD)/asap7sc7p5t_$(family)_$(flavour)_SS_aged.lib))
MEMORY_LIBS := $(foreach memory,fakeram7_256x256 fakeram_256x128 fakeram7_256x32,$(KIT_NLDM)/$(memory).lib)
FLOW_SCRIPTS := flow/settings.tcl flow/libraries.tcl flow/rc.tcl
STAMP := sh flow/stamp.sh
LOG_CHECK := sh tools/log_check.sh

export FLOW_HOME FLOW_THREADS
export FLOW_DIR := flow
export AGED_LIB_DIR := $(LIB_BUILD)
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

.PHONY: lib check-lib check-lib-fault synth floorplan place eqcheck early check-floorplan check-floorplan-fault \
  check-flow-fault images ci-flow cts route eco finish gds views memory-clocks memory-clocks-fault signoff FORCE
FORCE:

# Aged slow library
lib: $(LIB_BUILD)/aged.done

$(LIB_BUILD)/inputs.sha: FORCE
	@$(STAMP) $@ -s "$(KIT_NLDM)" flow/aged_lib.py

$(LIB_BUILD)/aged.done: $(LIB_BUILD)/inputs.sha
	$(PYTHON) flow/aged_lib.py --kit $(KIT_NLDM) --out $(LIB_BUILD) --factor 1.07
	touch $@

check-lib: lib
	$(PYTHON) flow/check_aged_lib.py --kit $(KIT_NLDM) --aged $(LIB_BUILD) --factor 1.07

# Show that the library check fails on a library scaled by 1.05
check-lib-fault:
	rm -rf $(LIB_BUILD)/fault
	$(PYTHON) flow/aged_lib.py --kit $(KIT_NLDM) --out $(LIB_BUILD)/fault --factor 1.05 --flavours LVT
	if $(PYTHON) flow/check_aged_lib.py --kit $(KIT_NLDM) --aged $(LIB_BUILD)/fault --flavours LVT \
	  >$(LIB_BUILD)/fault/check.log 2>&1; then \
	  echo "check-lib-fault: the check passed a library scaled by 1.05"; exit 1; fi
	grep -m3 "FAIL" $(LIB_BUILD)/fault/check.log
	echo "check-lib-fault: the check failed on the bad library, as it must"

# Synthesis
synth: $(FLOW_BUILD)/synth/cdef_search.v

$(FLOW_BUILD)/synth/inputs.sha: $(LIB_BUILD)/aged.done FORCE
	@$(STAMP) $@ -s "$$($(GATESYN) --version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(LIB_BUILD)/inputs.sha

$(FLOW_BUILD)/synth/cdef_search.v: $(FLOW_BUILD)/synth/inputs.sha
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_FILES=$(RTL_LIST) SYNTH_SDC=$(FUNC_SDC) \
	  /usr/bin/time -f "stage synth: %e s wall, %M KB" $(GATESYN) tools/synth.tcl >$(@D)/synth.log 2>&1 \
	  || (tail -30 $(@D)/synth.log; exit 1)
	$(LOG_CHECK) $(@D)/synth.log
	grep "^stage" $(@D)/synth.log
	$(PYTHON) flow/count_cells.py $@ >$(@D)/cells_by_unit.txt
	cat $(@D)/cells_by_unit.txt

# Floorplan, power grid and scan swap
floorplan: $(FLOW_BUILD)/floorplan/2_floorplan.odb

$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/cdef_search.v FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  $(FLOW_SCRIPTS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl flow/check_macros.tcl \
	  $(FUNC_SDC) $(RTL_FILES) $(FLOW_BUILD)/synth/cdef_search.v $(LIB_BUILD)/inputs.sha

$(FLOW_BUILD)/floorplan/2_floorplan.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	mkdir -p $(@D)
	STAGE_OUT=$(@D) SYNTH_NETLIST=$(FLOW_BUILD)/synth/cdef_search.v RTL_FILES="$(RTL_FILES)" \
	  /usr/bin/time -f "stage floorplan: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/floorplan.tcl >$(@D)/floorplan.log 2>&1 \
	  || (tail -30 $(@D)/floorplan.log; exit 1)
	$(LOG_CHECK) $(@D)/floorplan.log
	grep "^floorplan:\|^scan_swap:\|^stage" $(@D)/floorplan.log

# Placement, scan stitch and placed timing
place: $(FLOW_BUILD)/place/3_place.odb

$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/floorplan/2_floorplan.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl flow/check_macros.tcl flow/check_supplies.tcl \
	  flow/report_timing.tcl $(FUNC_SDC) $(FLOW_BUILD)/floorplan/2_floorplan.odb

$(FLOW_BUILD)/place/3_place.odb: $(FLOW_BUILD)/place/inputs.sha
	mkdir -p $(@D)
	STAGE_OUT=$(@D) FLOORPLAN_DB=$(FLOW_BUILD)/floorplan/2_floorplan.odb \
	  /usr/bin/time -f "stage place: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/place.tcl >$(@D)/place.log 2>&1 \
	  || (tail -30 $(@D)/place.log; exit 1)
	$(LOG_CHECK) $(@D)/place.log
	grep "^scan_stitch:\|^place:\|^report_timing:\|^check_\|^stage" $(@D)/place.log
	cat $(@D)/paths_by_unit.txt

# Clock tree, with setup and hold repair in both modes at both corners
CORNER_SCRIPTS := flow/settings.tcl flow/corners.tcl flow/rc.tcl flow/report_scenes.tcl

cts: $(FLOW_BUILD)/cts/4_cts.odb

$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/place/3_place.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  $(CORNER_SCRIPTS) flow/cts.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/place/3_place.odb

$(FLOW_BUILD)/cts/4_cts.odb: $(FLOW_BUILD)/cts/inputs.sha
	mkdir -p $(@D)
	STAGE_OUT=$(@D) PLACED_DB=$(FLOW_BUILD)/place/3_place.odb \
	  /usr/bin/time -f "stage cts: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/cts.tcl >$(@D)/cts.log 2>&1 \
	  || (tail -30 $(@D)/cts.log; exit 1)
	$(LOG_CHECK) $(@D)/cts.log
	grep "^cts\|^stage" $(@D)/cts.log

# Global and detailed routing. The detailed router takes ROUTE_THREADS, held
# at 4 because the routes differ with the thread count and route_3 ran at 4.
ROUTE_THREADS ?= 4

route: $(FLOW_BUILD)/route/5_route.odb

$(FLOW_BUILD)/route/inputs.sha: $(FLOW_BUILD)/cts/4_cts.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(ROUTE_THREADS)" \
	  $(CORNER_SCRIPTS) flow/route.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/cts/4_cts.odb

$(FLOW_BUILD)/route/5_route.odb: $(FLOW_BUILD)/route/inputs.sha
	mkdir -p $(@D)
	STAGE_OUT=$(@D) CTS_DB=$(FLOW_BUILD)/cts/4_cts.odb \
	  /usr/bin/time -f "stage route: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/route.tcl >$(@D)/route.log 2>&1 \
	  || (tail -30 $(@D)/route.log; exit 1)
	$(LOG_CHECK) $(@D)/route.log
	grep "^route\|^stage" $(@D)/route.log

# Last repairs on the routed design, in up to three rounds: slow edges
# first (drivers sized up, then wires split), then hold, which a resized
# clock buffer moves. Each round and the final timing run in sessions of
# their own, because the timer's view of a design routed again in the same
# session is not to be trusted.
ECO_ROUNDS := 1 2 3

eco: $(FLOW_BUILD)/eco/5_eco.odb

$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/route/5_route.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(ROUTE_THREADS)" -s "rounds $(ECO_ROUNDS)" \
	  $(CORNER_SCRIPTS) flow/eco.tcl flow/report_routed.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/route/5_route.odb

$(FLOW_BUILD)/eco/5_eco.odb: $(FLOW_BUILD)/eco/inputs.sha
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/route/5_route.odb $(@D)/5_eco_0.odb
	for round in $(ECO_ROUNDS); do \
	  STAGE_OUT=$(@D) ROUTED_DB=$(@D)/5_eco_$$((round - 1)).odb ECO_ROUND=$$round ECO_OUT=$(@D)/5_eco_$$round.odb \
	    /usr/bin/time -f "stage eco round $$round: %e s wall, %M KB" \
	    $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl >$(@D)/eco_$$round.log 2>&1 \
	    || { tail -30 $(@D)/eco_$$round.log; exit 1; }; \
	  $(LOG_CHECK) $(@D)/eco_$$round.log || exit 1; \
	done
	STAGE_OUT=$(@D) REPORT_DB=$(@D)/5_eco_$(lastword $(ECO_ROUNDS)).odb REPORT_LABEL=eco \
	  /usr/bin/time -f "stage eco report: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_routed.tcl >$(@D)/report.log 2>&1 \
	  || (tail -30 $(@D)/report.log; exit 1)
	$(LOG_CHECK) $(@D)/report.log
	grep -h "^eco\|^stage" $(foreach round,$(ECO_ROUNDS),$(@D)/eco_$(round).log) $(@D)/report.log
	cp $(@D)/5_eco_$(lastword $(ECO_ROUNDS)).odb $@

# Fill, supplies and the final database, DEF and netlists
finish: $(FLOW_BUILD)/finish/6_final.odb

$(FLOW_BUILD)/finish/inputs.sha: $(FLOW_BUILD)/eco/5_eco.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  $(CORNER_SCRIPTS) flow/finish.tcl $(FLOW_BUILD)/eco/5_eco.odb

$(FLOW_BUILD)/finish/6_final.odb: $(FLOW_BUILD)/finish/inputs.sha
	mkdir -p $(@D)
	STAGE_OUT=$(@D) ROUTED_DB=$(FLOW_BUILD)/eco/5_eco.odb \
	  /usr/bin/time -f "stage finish: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/finish.tcl >$(@D)/finish.log 2>&1 \
	  || (tail -30 $(@D)/finish.log; exit 1)
	$(LOG_CHECK) $(@D)/finish.log
	grep "^finish\|^stage" $(@D)/finish.log

# Clock trunk stage: the trunk nets that the finished layout leaves off M6
# and M7, as the trunk report lists them, are routed again with every other
# net's wiring and every cell held. The stage then times both modes at all
# three corners before and after, and lists what changed.
TRUNK_ECO := $(FLOW_BUILD)/trunk_eco
TRUNK_GATES := u_gate_datapath.* u_gate_select.* u_front.u_direction_gate.*

.PHONY: trunk-eco
trunk-eco: $(TRUNK_ECO)/6_final.odb

$(TRUNK_ECO)/inputs.sha: $(FLOW_BUILD)/finish/6_final.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(ROUTE_THREADS)" \
	  $(CORNER_SCRIPTS) flow/trunk_eco.tcl flow/report_routed.tcl flow/compare_layouts.py checks/trunk_report.tcl \
	  $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_BUILD)/finish/6_final.odb $(FLOW_BUILD)/finish/6_final.def

$(TRUNK_ECO)/trunk_list.txt: $(TRUNK_ECO)/inputs.sha
	mkdir -p $(@D)
	rm -f $@
	TRUNK_LEFS="$(TRUNK_LEFS)" TRUNK_INPUT=$(FLOW_BUILD)/finish/6_final.def TRUNK_GATES="$(TRUNK_GATES)" \
	  TRUNK_LIMIT=0 TRUNK_LIST=$@ $(TRUNK_RUN) >$(@D)/trunk_before.log 2>&1 \
	  || (tail -20 $(@D)/trunk_before.log; rm -f $@; exit 1)
	grep "^trunk_report: share\|listed in" $(@D)/trunk_before.log

$(TRUNK_ECO)/6_final.odb: $(TRUNK_ECO)/trunk_list.txt
	mkdir -p $(@D)
	rm -f $@ $(@D)/drc.rpt
	STAGE_OUT=$(@D) FINAL_DB=$(FLOW_BUILD)/finish/6_final.odb TRUNK_LIST=$< \
	  /usr/bin/time -f "stage trunk eco: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/trunk_eco.tcl >$(@D)/trunk_eco.log 2>&1 \
	  || (tail -30 $(@D)/trunk_eco.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/trunk_eco.log
	for label in released trunk_eco; do \
	  db=$$(test $$label = released && echo $(FLOW_BUILD)/finish/6_final.odb || echo $@); \
	  STAGE_OUT=$(@D) REPORT_DB=$$db REPORT_LABEL=$$label \
	    /usr/bin/time -f "stage trunk eco report $$label: %e s wall, %M KB" \
	    $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_routed.tcl >$(@D)/report_$$label.log 2>&1 \
	    || { tail -30 $(@D)/report_$$label.log; rm -f $@; exit 1; }; \
	  $(LOG_CHECK) $(@D)/report_$$label.log || { rm -f $@; exit 1; }; \
	done
	$(PYTHON) flow/compare_layouts.py $(FLOW_BUILD)/finish/6_final.def $(@D)/6_final.def >$(@D)/compare.txt \
	  || (cat $(@D)/compare.txt; rm -f $@; exit 1)
	grep -h "^trunk_eco\|^stage" $(@D)/trunk_eco.log
	grep -h "^released:\|^trunk_eco:\|^stage" $(@D)/report_released.log $(@D)/report_trunk_eco.log
	cat $(@D)/compare.txt

# SRAM clock stage: each SRAM whose clock leads its launching registers by
# less than 20 ps loses one buffer of its own branch, and the stage routes
# the joined nets again, fills the sites left empty and gives every lead.
MEMORY_ECO := $(FLOW_BUILD)/memory_eco

.PHONY: memory-eco
memory-eco: $(MEMORY_ECO)/6_final.odb

$(MEMORY_ECO)/inputs.sha: $(TRUNK_ECO)/6_final.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(ROUTE_THREADS)" \
	  $(CORNER_SCRIPTS) flow/memory_eco.tcl flow/report_routed.tcl flow/compare_layouts.py \
	  $(FUNC_SDC) $(SHIFT_SDC) $(TRUNK_ECO)/6_final.odb $(TRUNK_ECO)/6_final.def

$(MEMORY_ECO)/6_final.odb: $(MEMORY_ECO)/inputs.sha
	mkdir -p $(@D)
	rm -f $@ $(@D)/drc.rpt
	STAGE_OUT=$(@D) FINAL_DB=$(TRUNK_ECO)/6_final.odb \
	  /usr/bin/time -f "stage memory eco: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/memory_eco.tcl >$(@D)/memory_eco.log 2>&1 \
	  || (tail -30 $(@D)/memory_eco.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/memory_eco.log
	STAGE_OUT=$(@D) REPORT_DB=$@ REPORT_LABEL=memory_eco \
	  /usr/bin/time -f "stage memory eco report: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_routed.tcl >$(@D)/report_memory_eco.log 2>&1 \
	  || (tail -30 $(@D)/report_memory_eco.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/report_memory_eco.log || (rm -f $@; exit 1)
	$(PYTHON) flow/compare_layouts.py $(TRUNK_ECO)/6_final.def $(@D)/6_final.def >$(@D)/compare.txt \
	  || (cat $(@D)/compare.txt; rm -f $@; exit 1)
	grep -h "^memory_eco\|^stage" $(@D)/memory_eco.log
	grep -h "^memory_eco:\|^stage" $(@D)/report_memory_eco.log
	cat $(@D)/compare.txt

# Port register clock stage: each port register of clk more than 30 ps
# later than their mean at the slow corner loses single-load level buffers
# of its own branch, and the stage routes the joined nets again. One ECO
# round then repairs hold, as the registers pulled early launch earlier, and
# the finish script fills the rows.
PORT_ECO := $(FLOW_BUILD)/port_eco

.PHONY: port-eco
port-eco: $(PORT_ECO)/6_final.odb

$(PORT_ECO)/inputs.sha: $(MEMORY_ECO)/6_final.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(ROUTE_THREADS)" \
	  $(CORNER_SCRIPTS) flow/port_eco.tcl flow/eco.tcl flow/finish.tcl flow/report_routed.tcl \
	  flow/compare_layouts.py $(FUNC_SDC) $(SHIFT_SDC) $(MEMORY_ECO)/6_final.odb $(MEMORY_ECO)/6_final.def

$(PORT_ECO)/6_final.odb: $(PORT_ECO)/inputs.sha
	mkdir -p $(@D)
	rm -f $@ $(@D)/drc.rpt $(@D)/drc_port.rpt
	STAGE_OUT=$(@D) FINAL_DB=$(MEMORY_ECO)/6_final.odb ECO_OUT=$(@D)/5_port.odb \
	  /usr/bin/time -f "stage port eco: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/port_eco.tcl >$(@D)/port_eco.log 2>&1 \
	  || (tail -30 $(@D)/port_eco.log; exit 1)
	$(LOG_CHECK) $(@D)/port_eco.log
	STAGE_OUT=$(@D) ROUTED_DB=$(@D)/5_port.odb ECO_ROUND=port ECO_OUT=$(@D)/5_port_hold.odb \
	  /usr/bin/time -f "stage port eco hold round: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(ROUTE_THREADS) -exit flow/eco.tcl >$(@D)/eco_port.log 2>&1 \
	  || (tail -30 $(@D)/eco_port.log; exit 1)
	$(LOG_CHECK) $(@D)/eco_port.log
	STAGE_OUT=$(@D) ROUTED_DB=$(@D)/5_port_hold.odb \
	  /usr/bin/time -f "stage port eco finish: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/finish.tcl >$(@D)/finish.log 2>&1 \
	  || (tail -30 $(@D)/finish.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/finish.log || (rm -f $@; exit 1)
	STAGE_OUT=$(@D) REPORT_DB=$@ REPORT_LABEL=port_eco \
	  /usr/bin/time -f "stage port eco report: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/report_routed.tcl >$(@D)/report_port_eco.log 2>&1 \
	  || (tail -30 $(@D)/report_port_eco.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/report_port_eco.log || (rm -f $@; exit 1)
	$(PYTHON) flow/compare_layouts.py $(MEMORY_ECO)/6_final.def $(@D)/6_final.def >$(@D)/compare.txt \
	  || (cat $(@D)/compare.txt; rm -f $@; exit 1)
	grep -h "^port_eco\|^eco\|^finish\|^stage" $(@D)/port_eco.log $(@D)/eco_port.log $(@D)/finish.log
	grep -h "^port_eco:\|^stage" $(@D)/report_port_eco.log
	cat $(@D)/compare.txt

# Clock slew stage: the driver of each clock-path pin over 47 ps of slew
# in any scene, 3 ps below the SDC's 50 ps, and of any other pin over the
# SDC's 90 ps, takes the SLVT cell of the same footprint, so no cell moves
# and no wire changes. Its database is the final layout.
SLEW_ECO := $(FLOW_BUILD)/slew_eco
FINAL_LAYOUT := $(SLEW_ECO)

.PHONY: slew-eco
slew-eco: $(SLEW_ECO)/6_final.odb

$(SLEW_ECO)/inputs.sha: $(PORT_ECO)/6_final.odb FORCE
	@$(STAMP) $@ -s "$$($(LAYPNR) -version 2>&1 | head -1)" -s "threads $(FLOW_THREADS)" \
	  $(CORNER_SCRIPTS) flow/slew_eco.tcl flow/compare_layouts.py \
	  $(FUNC_SDC) $(SHIFT_SDC) $(PORT_ECO)/6_final.odb $(PORT_ECO)/6_final.def

$(SLEW_ECO)/6_final.odb: $(SLEW_ECO)/inputs.sha
	mkdir -p $(@D)
	rm -f $@
	STAGE_OUT=$(@D) FINAL_DB=$(PORT_ECO)/6_final.odb \
	  /usr/bin/time -f "stage slew eco: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/slew_eco.tcl >$(@D)/slew_eco.log 2>&1 \
	  || (tail -30 $(@D)/slew_eco.log; rm -f $@; exit 1)
	$(LOG_CHECK) $(@D)/slew_eco.log || (rm -f $@; exit 1)
	$(PYTHON) flow/compare_layouts.py $(PORT_ECO)/6_final.def $(@D)/6_final.def >$(@D)/compare.txt \
	  || (cat $(@D)/compare.txt; rm -f $@; exit 1)
	grep -h "^slew_eco\|^stage" $(@D)/slew_eco.log
	cat $(@D)/compare.txt

# GDS merge, the layout picture and the hand-off views of a final layout:
# $(1) the folder of its database, $(2) the folder of the GDS, $(3) the
# folder of the views. Each timing corner's views come from a session of
# their own.
PYTHON_EXE ?= python3
VIEW_CORNERS := SS_aged TT FF

define LAYOUT_VIEWS
$(2)/inputs.sha: $(1)/6_final.odb FORCE
	@$$(STAMP) $$@ -s "$$$$($$(PYTHON_EXE) -c 'import klayout; print(klayout.__version__)' 2>&1)" \
	  flow/gds.py flow/settings.tcl $(1)/6_final.def

$(2)/cdef_search.gds: $(2)/inputs.sha
	mkdir -p $$(@D)
	/usr/bin/time -f "stage gds: %e s wall, %M KB" $$(PYTHON_EXE) flow/gds.py --def $(1)/6_final.def \
	  --settings flow/settings.tcl --platform $$(FLOW_HOME)/platforms/asap7 --out $$@ --png $$(@D)/layout.png \
	  >$$(@D)/gds.log 2>&1 || (tail -30 $$(@D)/gds.log; exit 1)
	grep "^gds\|^stage" $$(@D)/gds.log

$(3)/inputs.sha: $(1)/6_final.odb FORCE
	@$$(STAMP) $$@ -s "$$$$($$(LAYPNR) -version 2>&1 | head -1)" \
	  $$(CORNER_SCRIPTS) flow/views.tcl $$(FUNC_SDC) $$(SHIFT_SDC) $(1)/6_final.odb

# The models are written from an SDC without its driving cells, whose delay
# would otherwise be counted into every arc of the clock port, and with
# scan_en left free, so that they carry its arcs and those of scan_in
$(3)/func_undriven.sdc: $(3)/inputs.sha
	mkdir -p $$(@D)
	grep -v "^set_driving_cell\|^set_case_analysis 0 \[get_ports scan_en\]" $$(FUNC_SDC) >$$@
	! grep -q "scan_en\]$$$$" $$@

# The SoC's abstract: supply pins on M9 only, the block closed on M1 to M8
$(3)/cdef_search.lef: $(3)/cdef_search_SS_aged.lib flow/abstract_lef.py
	$$(PYTHON) flow/abstract_lef.py $$(@D)/cdef_search_abstract.lef $$@

$(3)/cdef_search_%.lib: $(3)/func_undriven.sdc
	STAGE_OUT=$$(@D) FINAL_DB=$(1)/6_final.odb VIEW_CORNER=$$* VIEW_SDC=$$< \
	  /usr/bin/time -f "stage views $$*: %e s wall, %M KB" \
	  $$(LAYPNR) -threads $$(FLOW_THREADS) -exit flow/views.tcl >$$(@D)/views_$$*.log 2>&1 \
	  || (tail -30 $$(@D)/views_$$*.log; exit 1)
	$$(LOG_CHECK) $$(@D)/views_$$*.log
	grep "^views\|^stage" $$(@D)/views_$$*.log

# Port timing of the final layout at the slow corner, from the SDC and SPEF
# of the slow model, for the view check
$(3)/port_timing_SS_aged.txt: $(3)/cdef_search_SS_aged.lib flow/port_timing.tcl
	STAGE_OUT=$$(@D) FINAL_DB=$(1)/6_final.odb VIEW_CORNER=SS_aged \
	  VIEW_SDC=$(3)/func_undriven.sdc VIEW_SPEF=$$(@D)/cdef_search_SS_aged.spef REPORT_OUT=$$@ \
	  /usr/bin/time -f "stage port timing: %e s wall, %M KB" \
	  $$(LAYPNR) -threads $$(FLOW_THREADS) -exit flow/port_timing.tcl >$$(@D)/port_timing.log 2>&1 \
	  || (rm -f $$@; tail -30 $$(@D)/port_timing.log; exit 1)
	$$(LOG_CHECK) $$(@D)/port_timing.log
	grep "^port_timing\|^stage" $$(@D)/port_timing.log
endef

VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(1)/cdef_search_$(corner).lib) $(1)/cdef_search.lef \
  $(1)/port_timing_SS_aged.txt

# The final layout, after the SRAM clock stage: gds and views
$(eval $(call LAYOUT_VIEWS,$(FINAL_LAYOUT),$(FINAL_LAYOUT)/gds,$(FINAL_LAYOUT)/views))
gds: $(FINAL_LAYOUT)/gds/cdef_search.gds
views: $(call VIEW_FILES,$(FINAL_LAYOUT)/views) $(FINAL_LAYOUT)/gds/cdef_search.gds

# Clock lead of each SRAM over its launching registers on the final layout
MEMORY_CLOCKS_DIR ?= $(FINAL_LAYOUT)

memory-clocks: $(MEMORY_CLOCKS_DIR)/6_final.odb
	STAGE_OUT=$(MEMORY_CLOCKS_DIR) REPORT_DB=$< REPORT_OUT=$(MEMORY_CLOCKS_DIR)/memory_clocks.txt \
	  /usr/bin/time -f "memory-clocks: %e s wall, %M KB" \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/memory_clocks.tcl >$(MEMORY_CLOCKS_DIR)/memory_clocks.log 2>&1 \
	  || (tail -30 $(MEMORY_CLOCKS_DIR)/memory_clocks.log; exit 1)
	$(LOG_CHECK) $(MEMORY_CLOCKS_DIR)/memory_clocks.log
	grep "^memory_clocks" $(MEMORY_CLOCKS_DIR)/memory_clocks.log

# Show that it fails when the clock buffer of table a0 takes 150 ps
memory-clocks-fault: $(MEMORY_CLOCKS_DIR)/6_final.odb
	mkdir -p $(FLOW_BUILD)/fault
	if STAGE_OUT=$(FLOW_BUILD)/fault REPORT_DB=$< REPORT_OUT=$(FLOW_BUILD)/fault/memory_clocks.txt \
	  MEMORY_CLOCK_FAULT=u_selection.u_error_tables.u_table_a0.u_macro \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/memory_clocks.tcl >$(FLOW_BUILD)/fault/memory_clocks.log 2>&1; then \
	  grep "^memory_clocks" $(FLOW_BUILD)/fault/memory_clocks.log; echo "$@: the check passed a late SRAM clock"; exit 1; fi
	grep "^memory_clocks" $(FLOW_BUILD)/fault/memory_clocks.log
	grep -q "memory_clocks: FAIL an SRAM is clocked" $(FLOW_BUILD)/fault/memory_clocks.log
	echo "$@: the check failed on the late SRAM clock, as it must"

# Full sign-off of the routed block, with the project's own checks and long
# simulations beside it. The whole run writes the record of figures; a
# release compares against it. SIGNOFF_JOBS bounds the sign-off's memory.
SIGNOFF_JOBS ?= 3
SIGNOFF_MODE ?= --record
SIGNOFF_CONFIG ?= signoff/cdef_search.toml
SIGNOFF_OUT ?= build/signoff/cdef_search
RELEASE_OUT ?= build/signoff/release
OWN_CHECKS := check-vt check-utilisation check-trunks check-scan check-reset-x check-views memory-clocks
FULL_FRAME_TARGETS ?=

.PHONY: signoff-run own-checks release ir-shift25

signoff: gds views
	$(MAKE) -k -j 2 signoff-run own-checks

# The sign-off command has a line of its own, so that make -n only prints it.
signoff-run:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_MODE) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

own-checks:
	$(MAKE) -k $(OWN_CHECKS) $(FULL_FRAME_TARGETS) ci-runs

release: gds views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --release --out $(RELEASE_OUT) -j $(SIGNOFF_JOBS)

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = FLOW_DIR=flow RTL_FILES="$(RTL_FILES)" $(LAYPNR) -threads 1 -exit flow/check_floorplan.tcl

check-floorplan: $(FLOW_BUILD)/place/3_place.odb
	CHECK_DEF=$(FLOW_BUILD)/place/3_place.def $(CHECK_FLOORPLAN) >$(FLOW_BUILD)/place/check_floorplan.log 2>&1 \
	  || (grep "^check_floorplan" $(FLOW_BUILD)/place/check_floorplan.log; tail -5 $(FLOW_BUILD)/place/check_floorplan.log; exit 1)
	grep "^check_floorplan" $(FLOW_BUILD)/place/check_floorplan.log

# Show that the floorplan check fails on a DEF with luma macro table_a0
# flipped, and on one whose outline is wider than the frozen one
check-floorplan-fault: $(FLOW_BUILD)/place/3_place.odb
	mkdir -p $(FLOW_BUILD)/fault
	sed -E '/u_table_a0[.]u_macro fakeram7_256x256/s/[)] FN [+]/) N +/' $(FLOW_BUILD)/place/3_place.def \
	  >$(FLOW_BUILD)/fault/flipped.def
	if CHECK_DEF=$(FLOW_BUILD)/fault/flipped.def $(CHECK_FLOORPLAN) >$(FLOW_BUILD)/fault/check_floorplan.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a flipped macro"; exit 1; fi
	grep "u_table_a0.*faces west, not east" $(FLOW_BUILD)/fault/check_floorplan.log
	echo "check-floorplan-fault: the check failed on the flipped macro, as it must"
	sed -E '/^DIEAREA/s/[)] [(] ([0-9]+) /) ( 1\1 /' $(FLOW_BUILD)/place/3_place.def >$(FLOW_BUILD)/fault/wide.def
	! cmp -s $(FLOW_BUILD)/place/3_place.def $(FLOW_BUILD)/fault/wide.def
	if CHECK_DEF=$(FLOW_BUILD)/fault/wide.def $(CHECK_FLOORPLAN) >$(FLOW_BUILD)/fault/check_outline.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed another outline"; exit 1; fi
	grep "not the frozen 339.984 x 350.460 um" $(FLOW_BUILD)/fault/check_outline.log
	echo "check-floorplan-fault: the check failed on another outline, as it must"

# Show that the flow's own checks stop on an unconstrained endpoint, an
# illegal macro and an unconnected supply pin
check-flow-fault: $(FLOW_BUILD)/place/3_place.odb
	mkdir -p $(FLOW_BUILD)/fault
	PLACED_DB=$(FLOW_BUILD)/place/3_place.odb FAULT_OUT=$(FLOW_BUILD)/fault \
	  $(LAYPNR) -threads $(FLOW_THREADS) -exit flow/fault_checks.tcl >$(FLOW_BUILD)/fault/fault_checks.log 2>&1 \
	  || (grep "^fault_checks\|^check_\|rror" $(FLOW_BUILD)/fault/fault_checks.log; exit 1)
	grep "^fault_checks" $(FLOW_BUILD)/fault/fault_checks.log

# Equivalence of the stitched netlist with the RTL. eqcheck refuses paths
# through a link and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
EQ_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQ_BUDGET_S ?= 1800

eqcheck: $(FLOW_BUILD)/eqcheck/pass

$(FLOW_BUILD)/eqcheck/inputs.sha: $(FLOW_BUILD)/place/3_place.odb FORCE
	@$(STAMP) $@ -s "$$($(EQCHECK) --version 2>&1 | head -1)" -s "budget $(EQ_BUDGET_S)" \
	  tools/eqcheck.sh flow/strip_ports.py $(RTL_LIST) $(RTL_FILES) $(FLOW_BUILD)/place/3_place_logic.v

$(FLOW_BUILD)/eqcheck/pass: $(FLOW_BUILD)/eqcheck/inputs.sha
	rm -f $@
	EQ_DIR=$(EQ_DIR) EQ_BUDGET_S=$(EQ_BUDGET_S) RTL_FILES="$(abspath $(RTL_FILES))" \
	  NETLIST=$(abspath $(FLOW_BUILD)/place/3_place_logic.v) STAGES=$(abspath $(FLOW_BUILD)/synth/stages) \
	  LIBS="$(abspath $(AGED_LIBS)) $(MEMORY_LIBS)" PYTHON=$(PYTHON) \
	  /usr/bin/time -f "stage eqcheck: %e s wall, %M KB" sh tools/eqcheck.sh
	touch $@

# Static IR drop with the SoC's bumps for an instance moved by 25 um in x
# from the analysed placement grid: the sign-off's power and IR checks on a
# variant of the configuration whose feed points signoff/shift_bumps.py
# draws from the final DEF by the rule of the analysed grid.
IR_SHIFT_OUT ?= build/signoff/ir_shift25
IR_SHIFT_DEF ?= $(FINAL_LAYOUT)/6_final.def
IR_SHIFT_CONFIG ?= signoff/cdef_search.toml
IR_SHIFT_VARIANT = build/signoff/$(basename $(notdir $(IR_SHIFT_CONFIG)))_shift25.toml
ir-shift25: gds
	mkdir -p build/signoff
	$(PYTHON) signoff/shift_bumps.py --def $(IR_SHIFT_DEF) --config $(IR_SHIFT_CONFIG) \
	  --dx 25 --out $(IR_SHIFT_VARIANT)
	$(SIGNOFF) run $(IR_SHIFT_VARIANT) $(SIGNOFF_VARS) --only ir --out $(IR_SHIFT_OUT) -j $(SIGNOFF_JOBS)

# Early sign-off of the constraints and taps on the placed design
early: $(FLOW_BUILD)/place/3_place.odb
	$(SIGNOFF) run signoff/cdef_search.toml $(SIGNOFF_VARS) --early $(FLOW_BUILD)/place/3_place.def \
	  --out $(FLOW_BUILD)/early -j $(FLOW_THREADS)

# Pictures of the floorplan and the placement
images: $(FLOW_BUILD)/place/3_place.odb
	FLOW_DIR=flow IMAGE_DEF=$(FLOW_BUILD)/floorplan/2_floorplan.def IMAGE_PNG=$(FLOW_BUILD)/floorplan/floorplan.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl >$(FLOW_BUILD)/floorplan/image.log 2>&1
	FLOW_DIR=flow IMAGE_DEF=$(FLOW_BUILD)/place/3_place.def IMAGE_PNG=$(FLOW_BUILD)/place/place.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl >$(FLOW_BUILD)/place/image.log 2>&1

# Everything CI needs from the flow, one stage at a time
ci-flow:
	$(MAKE) check-lib
	$(MAKE) check-lib-fault
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fault
	$(MAKE) check-flow-fault
	$(MAKE) eqcheck
	$(MAKE) early
