# cdef_search build

include tools/flow.mk

.PHONY: ci
ci: ci-flow
