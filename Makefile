# Mosbach-MRE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Runs repeat exactly only with a fixed thread count.
THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
OPENROAD ?= openroad

# Rewrites the stamp $@ only when the hash of the listed files' contents and
# the extra text changes, so that a stage reruns on new content, not new dates.
define content_stamp
	@mkdir -p $(dir $@)
	@hash=$$( { sha256sum $(1); echo '$(2)'; } | sha256sum | cut -d' ' -f1 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$hash" ]; then \
		echo "$$hash" > $@; echo "inputs of $(notdir $@) changed"; \
	fi
endef

include tools/tools.mk
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk
include flow/slice.mk
-include flow/top.mk

.PHONY: all ci clean FORCE
all: place-slice

# The flow through global placement and the proof of its netlist
ci: place-slice equiv-slice

clean: $(CLEAN_TARGETS)

FORCE:
