# cdef_search build

include tools/flow.mk
include tools/sim.mk

# Continuous integration: the function checks of sign-off, then the flow
# through placement with its own checks, equivalence and the early run
.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function: lib
	signoff run signoff/cdef_search.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Full 1920x1080 frame against the reference model. Its case files run to
# 14 MB, so they are written here and not kept in tests/cases.
FULL_FRAME_TARGETS := full-frame

$(FULL_FRAME_CASE)/expect.hex: tests/cases/make_full_frame.py model/make_cases.py model/cdef_model.py
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) tests/cases/make_full_frame.py --out $(FULL_FRAME_CASE)

# Own checks of the layout, where present
-include tools/checks.mk
