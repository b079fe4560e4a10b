.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
# each layout stage runs on a pinned number of threads, so stages never run side by side
.NOTPARALLEL:
SHELL := /bin/bash

include tools/tools.mk
include flow/common.mk
include flow/slice.mk
-include flow/top.mk
include tools/equiv.mk
include flow/ci.mk

.PHONY: all views versions clean-$(SLICE)
all: final-$(SLICE) views-$(SLICE) $(TOP_ALL)

# hand-off views of both levels
views: views-$(SLICE) views-$(TOP)

versions:
	@$(TOOL_VERSIONS)

clean-$(SLICE):
	rm -rf $(SLICE_BUILD)
