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

# Copy handshake under core resets, on the unit testbench that wires the
# ring, the frame control and the reset synchronisers as the top level
# does. The targets check that the top level wires the frame control's
# ring reset as the testbench is built.
HANDSHAKE_BUILD ?= $(SIM_BUILD)/handshake
HANDSHAKE_SIM = $(POPPY) sim --top tb_handshake --timescale 1ps/1ps --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS)
HANDSHAKE_WIRING := ^    \.ring_rst_n *(ring_sync_rst_n),$$

.PHONY: handshake-bench handshake-bench-fault

handshake-bench:
	mkdir -p $(HANDSHAKE_BUILD)
	grep -q "$(HANDSHAKE_WIRING)" rtl/cdef_search.sv
	$(TIME_SIM) $(HANDSHAKE_SIM) -f tb/unit/handshake/files.f >$(HANDSHAKE_BUILD)/sweep.log 2>&1 \
	  || (grep "VIOLATION\|tb_handshake\|rror" $(HANDSHAKE_BUILD)/sweep.log | head -20; exit 1)
	grep "width\|tb_handshake\|s wall" $(HANDSHAKE_BUILD)/sweep.log
	grep -v "s wall" $(HANDSHAKE_BUILD)/sweep.log | tail -1 | grep -q "^PASS tb_handshake: .*, 0 violations$$"

# Show that the sweep fails on the frame control before the handshake mend,
# kept in tests/cases/handshake_fault, which resets copy_request and
# copy_taken with the core and has no ring reset input
HANDSHAKE_FAULT_BUILD := $(HANDSHAKE_BUILD)/fault
HANDSHAKE_FAULT_RTL := tests/cases/handshake_fault/cdef_frame_ctrl.sv

handshake-bench-fault:
	mkdir -p $(HANDSHAKE_FAULT_BUILD)
	! grep -q "ring_rst_n" $(HANDSHAKE_FAULT_RTL)
	sed 's#^rtl/cdef_frame_ctrl.sv$$#$(HANDSHAKE_FAULT_RTL)#' tb/unit/handshake/files.f \
	  >$(HANDSHAKE_FAULT_BUILD)/files.f
	grep -q "^$(HANDSHAKE_FAULT_RTL)$$" $(HANDSHAKE_FAULT_BUILD)/files.f
	$(TIME_SIM) $(HANDSHAKE_SIM) +define+FRAME_CTRL_CORE_RESET -f $(HANDSHAKE_FAULT_BUILD)/files.f \
	  >$(HANDSHAKE_FAULT_BUILD)/sweep.log 2>&1 || true
	if grep -q "PASS tb_handshake" $(HANDSHAKE_FAULT_BUILD)/sweep.log; then \
	  echo "$@: the sweep passed the frame control before the mend"; exit 1; fi
	grep -m 4 "^VIOLATION" $(HANDSHAKE_FAULT_BUILD)/sweep.log
	grep "FAIL tb_handshake\|s wall" $(HANDSHAKE_FAULT_BUILD)/sweep.log
	grep -q "^FAIL tb_handshake: .* violations (status [1-9][0-9]*, copy_taken [1-9]" $(HANDSHAKE_FAULT_BUILD)/sweep.log
	echo "$@: the sweep failed on the frame control before the mend, as it must"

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

# Frames of 128 superblocks in one row (1023 x 1 in 8-pixel units) and in
# one column, at 14 and 20 lanes. The cases take 1.1 MB, so make writes
# them outside the source tree, as for the full frame. The watchdog lies
# beyond both frames' waits for their preset lists, so that a hang is
# reported by the wait or the port stall limit that names it.
WIDE_CASES ?= build/cases/wide_frames
WIDE_BUILD ?= $(SIM_BUILD)/wide_frames
WIDE_LANES := 14 20
WIDE_RUNS := $(addprefix wide-frames-lanes-,$(WIDE_LANES))
WIDE_SIM = $(POPPY_SIM) +define+CDEF_TB_SLOT_BEATS=16384
WIDE_ARGS = +test=wide_frames +cases=$(WIDE_CASES)/ +watchdog=12000000 +period_ns=$(SIM_PERIOD_NS)
WIDE_LOG_LINES := case \|starts on the recon\|complete\|FRAMES\|cycles from\|taken\|BENCH\|s wall

.PHONY: wide-frames wide-frames-fault $(WIDE_RUNS)

wide-frames: $(WIDE_RUNS)

$(WIDE_RUNS): wide-frames-lanes-%: $(WIDE_CASES)/tall/expect.hex
	mkdir -p $(WIDE_BUILD)/lanes_$*
	sed 's/^  parameter int LANES = 14$$/  parameter int LANES = $*/' rtl/cdef_search.sv >$(WIDE_BUILD)/lanes_$*/cdef_search.sv
	sed 's/^  localparam int LANES = 14;$$/  localparam int LANES = $*;/' tb/cdef_search_tb.sv >$(WIDE_BUILD)/lanes_$*/cdef_search_tb.sv
	grep -q "^  parameter int LANES = $*$$" $(WIDE_BUILD)/lanes_$*/cdef_search.sv
	grep -q "^  localparam int LANES = $*;$$" $(WIDE_BUILD)/lanes_$*/cdef_search_tb.sv
	sed 's#^rtl/cdef_search.sv$$#$(WIDE_BUILD)/lanes_$*/cdef_search.sv#' rtl/files.f >$(WIDE_BUILD)/lanes_$*/files.f
	grep -q "^$(WIDE_BUILD)/lanes_$*/cdef_search.sv$$" $(WIDE_BUILD)/lanes_$*/files.f
	$(TIME_SIM) $(WIDE_SIM) -f $(WIDE_BUILD)/lanes_$*/files.f $(BENCH_MODELS) $(WIDE_BUILD)/lanes_$*/cdef_search_tb.sv \
	  $(WIDE_ARGS) >$(WIDE_BUILD)/lanes_$*/wide_frames.log 2>&1 \
	  || (grep "BENCH\|rror" $(WIDE_BUILD)/lanes_$*/wide_frames.log | head -20; exit 1)
	grep "$(WIDE_LOG_LINES)" $(WIDE_BUILD)/lanes_$*/wide_frames.log
	grep -v "s wall" $(WIDE_BUILD)/lanes_$*/wide_frames.log | tail -1 | grep -qx "BENCH PASS"

# Show that the run fails on a front end whose superblock counts are cut
# back to 7 bits and 10-bit sums, as they were before the mend, so that
# they wrap at 128 columns and the reconstruction port stops taking beats
# inside the first frame
WIDE_FAULT_BUILD := $(WIDE_BUILD)/fault

wide-frames-fault: $(WIDE_CASES)/tall/expect.hex
	mkdir -p $(WIDE_FAULT_BUILD)
	sed -e 's/^  logic \[7:0\]   sb_\(cols\|rows\);$$/  logic [6:0]   sb_\1;/' \
	  -e "s/^    sb_\(cols\|rows\) <= 8'(({1'b0, \(width8\|height8\)} + 11'd7) >> 3);$$/    sb_\1 <= 7'((\2 + 10'd7) >> 3);/" \
	  rtl/cdef_front.sv >$(WIDE_FAULT_BUILD)/cdef_front.sv
	test $$(grep -c "^  logic \[6:0\]   sb_\(cols\|rows\);$$" $(WIDE_FAULT_BUILD)/cdef_front.sv) -eq 2
	test $$(grep -c "^    sb_\(cols\|rows\) <= 7'((\(width8\|height8\) + 10'd7) >> 3);$$" $(WIDE_FAULT_BUILD)/cdef_front.sv) -eq 2
	sed 's#^rtl/cdef_front.sv$$#$(WIDE_FAULT_BUILD)/cdef_front.sv#' rtl/files.f >$(WIDE_FAULT_BUILD)/files.f
	grep -q "^$(WIDE_FAULT_BUILD)/cdef_front.sv$$" $(WIDE_FAULT_BUILD)/files.f
	$(TIME_SIM) $(WIDE_SIM) -f $(WIDE_FAULT_BUILD)/files.f -f tb/files.f \
	  $(WIDE_ARGS) >$(WIDE_FAULT_BUILD)/wide_frames.log 2>&1 || true
	if grep -q "BENCH PASS" $(WIDE_FAULT_BUILD)/wide_frames.log; then \
	  echo "$@: the run passed the front end before the mend"; exit 1; fi
	grep "$(WIDE_LOG_LINES)" $(WIDE_FAULT_BUILD)/wide_frames.log
	grep -q "BENCH FAIL wide_frames: recon_ready low for 40000 cycles with beat 10230 of 11126 of frame 0 (wide)" \
	  $(WIDE_FAULT_BUILD)/wide_frames.log
	echo "$@: the run failed on the stalled reconstruction port, as it must"
