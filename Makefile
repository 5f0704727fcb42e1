# cdef_search build

include tools/flow.mk

# Continuous integration: the function checks of sign-off, then the flow
# through placement with its own checks, equivalence and the early run
.PHONY: ci ci-function
ci: ci-function ci-flow

ci-function: lib
	signoff run signoff/cdef_search.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Own checks of the layout, where present
-include tools/checks.mk
