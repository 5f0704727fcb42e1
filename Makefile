# cdef_search build

include tools/flow.mk
include tools/sim.mk

# Continuous integration: the function checks of sign-off, the long frame
# and handshake runs with their faults, then the flow through placement
# with its own checks, equivalence and the early run
.PHONY: ci ci-function ci-runs
ci: ci-function ci-runs ci-flow

ci-runs:
	$(MAKE) wide-frames wide-frames-fault handshake-bench handshake-bench-fault

ci-function: lib
	signoff run signoff/cdef_search.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Full 1920x1080 frame against the reference model. Its case files run to
# 14 MB, so they are written here and not kept in tests/cases.
FULL_FRAME_TARGETS := full-frame

$(FULL_FRAME_CASE)/expect.hex: tests/cases/make_full_frame.py model/make_cases.py model/cdef_model.py
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) tests/cases/make_full_frame.py --out $(FULL_FRAME_CASE)

# Frames of 128 superblocks in one row and in one column. Their cases take
# 1.1 MB, so they are written here as well.
$(WIDE_CASES)/tall/expect.hex: tests/cases/make_wide_frames.py model/make_cases.py model/cdef_model.py
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) tests/cases/make_wide_frames.py --out $(WIDE_CASES)

# Layout picture of the final DEF: standard cells shaded by class, SRAMs on top
PICTURE_DEF ?= $(FINAL_LAYOUT)/6_final.def
.PHONY: picture
picture: $(FLOW_BUILD)/gds/layout_cells.png

$(FLOW_BUILD)/gds/layout_cells.png: flow/picture.py flow/settings.tcl $(PICTURE_DEF)
	mkdir -p $(@D)
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON_EXE) flow/picture.py --def $(PICTURE_DEF) --settings flow/settings.tcl \
	  --platform $(FLOW_HOME)/platforms/asap7 --out $@

# Own checks of the layout, where present
-include tools/checks.mk
