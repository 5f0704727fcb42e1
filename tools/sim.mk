# Simulation runs outside sign-off's bench list, with Poppy
# The testbench ends with $$finish after a failed check as well, so each
# run is judged by its last line.

POPPY ?= poppy
SIM_THREADS ?= 1
SIM_BUILD_THREADS ?= 3
SIM_BUILD := build/sim
SIM_PERIOD_NS ?= 0.962
BENCH_MODELS := $(filter-out tb/cdef_search_tb.sv,$(shell cat tb/files.f))
TIME_SIM = /usr/bin/time -f "$@: %e s wall, %M KB"
POPPY_SIM = $(POPPY) sim --top cdef_search_tb --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS)

.PHONY: workload-16 workload-16-fault

# Workload with the top at 16 lanes. The testbench cannot override the
# design's LANES, so both take it from copies with the default changed.
LANES_BUILD := $(SIM_BUILD)/lanes_16

workload-16:
	mkdir -p $(LANES_BUILD)
	sed 's/^  parameter int LANES = 14$$/  parameter int LANES = 16/' rtl/cdef_search.sv >$(LANES_BUILD)/cdef_search.sv
	sed 's/^  localparam int LANES = 14;$$/  localparam int LANES = 16;/' tb/cdef_search_tb.sv >$(LANES_BUILD)/cdef_search_tb.sv
	grep -q "^  parameter int LANES = 16$$" $(LANES_BUILD)/cdef_search.sv
	grep -q "^  localparam int LANES = 16;$$" $(LANES_BUILD)/cdef_search_tb.sv
	sed 's#^rtl/cdef_search.sv$$#$(LANES_BUILD)/cdef_search.sv#' rtl/files.f >$(LANES_BUILD)/files.f
	grep -q "^$(LANES_BUILD)/cdef_search.sv$$" $(LANES_BUILD)/files.f
	$(TIME_SIM) $(POPPY_SIM) -f $(LANES_BUILD)/files.f $(BENCH_MODELS) $(LANES_BUILD)/cdef_search_tb.sv \
	  +test=workload +period_ns=$(SIM_PERIOD_NS) >$(LANES_BUILD)/workload.log 2>&1 \
	  || (grep "BENCH\|rror" $(LANES_BUILD)/workload.log | head -20; exit 1)
	grep "^FIGURE\|BENCH\|s wall" $(LANES_BUILD)/workload.log
	grep -v "s wall" $(LANES_BUILD)/workload.log | tail -1 | grep -qx "BENCH PASS"

# Show that the run fails when the testbench keeps 14 lanes against the
# 16-lane top, whose sb_cycles then falls below the 14-lane filter cycles
workload-16-fault:
	mkdir -p $(LANES_BUILD)/fault
	sed 's/^  parameter int LANES = 14$$/  parameter int LANES = 16/' rtl/cdef_search.sv >$(LANES_BUILD)/fault/cdef_search.sv
	grep -q "^  parameter int LANES = 16$$" $(LANES_BUILD)/fault/cdef_search.sv
	sed 's#^rtl/cdef_search.sv$$#$(LANES_BUILD)/fault/cdef_search.sv#' rtl/files.f >$(LANES_BUILD)/fault/files.f
	$(POPPY_SIM) -f $(LANES_BUILD)/fault/files.f $(BENCH_MODELS) tb/cdef_search_tb.sv \
	  +test=workload +period_ns=$(SIM_PERIOD_NS) >$(LANES_BUILD)/fault/workload.log 2>&1 || true
	if grep -q "BENCH PASS" $(LANES_BUILD)/fault/workload.log; then \
	  echo "$@: the run passed a bench of the wrong width"; exit 1; fi
	grep "BENCH FAIL" $(LANES_BUILD)/fault/workload.log
	grep -q "BENCH FAIL workload: sb_cycles .* is below" $(LANES_BUILD)/fault/workload.log
	echo "$@: the run failed on the 14-lane bench, as it must"

# Full 1920x1080 frame on the top level, the only run with superblocks 256
# to 509 and so with error-table bank B. It takes minutes, so it stays out
# of sign-off's bench list, which gate simulation repeats.
FULL_FRAME_CASE ?= build/cases/full_frame
FULL_BUILD := $(SIM_BUILD)/full_frame

.PHONY: full-frame full-frame-fault

full-frame: $(FULL_FRAME_CASE)/expect.hex
	mkdir -p $(FULL_BUILD)
	$(TIME_SIM) $(POPPY_SIM) +define+CDEF_TB_SLOT_BEATS=262144 -f rtl/files.f -f tb/files.f \
	  +test=full_frame +cases=$(dir $(FULL_FRAME_CASE)) +watchdog=20000000 +period_ns=$(SIM_PERIOD_NS) \
	  >$(FULL_BUILD)/full_frame.log 2>&1 || (grep "BENCH\|rror" $(FULL_BUILD)/full_frame.log | head -20; exit 1)
	grep "case full_frame\|complete\|FRAMES\|cycles from\|BENCH\|s wall" $(FULL_BUILD)/full_frame.log
	grep -v "s wall" $(FULL_BUILD)/full_frame.log | tail -1 | grep -qx "BENCH PASS"

# Show that the run fails when the last expected beat, the indices of
# superblocks 496 to 509, has the low bit of every digit inverted
FULL_FAULT_CASE := $(FULL_BUILD)/fault_case/full_frame

full-frame-fault: $(FULL_FRAME_CASE)/expect.hex
	mkdir -p $(FULL_FAULT_CASE)
	for name in params recon source; do ln -sf $(abspath $(FULL_FRAME_CASE))/$$name.hex $(FULL_FAULT_CASE)/$$name.hex; done
	sed '$$ y/0123456789abcdef/1032547698badcfe/' $< >$(FULL_FAULT_CASE)/expect.hex
	! cmp -s $< $(FULL_FAULT_CASE)/expect.hex
	$(TIME_SIM) $(POPPY_SIM) +define+CDEF_TB_SLOT_BEATS=262144 -f rtl/files.f -f tb/files.f \
	  +test=full_frame +cases=$(dir $(FULL_FAULT_CASE)) +watchdog=20000000 +period_ns=$(SIM_PERIOD_NS) \
	  >$(FULL_BUILD)/fault.log 2>&1 || true
	if grep -q "BENCH PASS" $(FULL_BUILD)/fault.log; then echo "$@: the run passed a wrong expected beat"; exit 1; fi
	grep "BENCH FAIL\|s wall" $(FULL_BUILD)/fault.log
	grep -q "BENCH FAIL full_frame: preset list 0 (full_frame) beat 34" $(FULL_BUILD)/fault.log
	echo "$@: the run failed on the wrong expected beat, as it must"
