# Mosbach-MRE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Runs repeat exactly only with a fixed thread count.
THREADS ?= 8

# Core period of the grade in ps, which every constraint file reads: 1000, or
# 909 for the 1.1 GHz grade, whose targets set it themselves.
MRE_PERIOD ?= 1000
export MRE_PERIOD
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
-include flow/eco.mk
-include flow/handoff.mk
-include flow/grade.mk
-include flow/spare.mk
-include flow/metal.mk
-include flow/metal_bench.mk
-include flow/power.mk
-include flow/power_bench.mk
-include flow/l3.mk
-include flow/l3_bench.mk

-include scripts/checks.mk
-include scripts/l3_checks.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench bench-top bench-slice mutants mutants-top mutants-slice early ci-layout signoff clean FORCE
all: gds-slice gds-top

# Testbench and coverage on the RTL, as the sign-off runs them, at both levels
bench: bench-top bench-slice
bench-top:
	$(SIGNOFF) run signoff/mre_top.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_top
bench-slice:
	$(SIGNOFF) run signoff/mre_slice.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/bench_slice

# Mutants of the RTL against the testbench
mutants: mutants-top mutants-slice
mutants-top:
	$(SIGNOFF) run signoff/mre_top.toml --only mutants --out $(SIGNOFF_OUT)/mutants_top
mutants-slice:
	$(SIGNOFF) run signoff/mre_slice.toml --only mutants --out $(SIGNOFF_OUT)/mutants_slice

# The slice through placement, views of the placed slice, and the top placed on them
ci-layout: place-slice
	$(MAKE) views-slice SLICE_VIEW_SOURCE=3_place
	$(MAKE) place-top

# Constraints and taps before routing: both levels on their placed layouts
early: ci-layout
	$(SIGNOFF) run signoff/mre_slice.toml --early $(SLICE_OUT)/3_place.def --out $(SIGNOFF_OUT)/early_slice
	$(SIGNOFF) run signoff/mre_top.toml --early $(TOP_OUT)/3_place.def --out $(SIGNOFF_OUT)/early_top

# What every change must pass; the sign-off runs and the layout go side by side
ci: bench mutants ci-layout equiv-slice early ci-1100 e5-check e5-bad review-b-bad ci-spare ci-metal review-c-bad ci-power macro-duty-check macro-duty-bad \
	discard-rate-check discard-rate-bad ci-l3 l3-discard-rate-check l3-discard-rate-bad
	$(MAKE) ci-checks
	$(MAKE) -f scripts/checks.mk check-floorplan-bad LEVEL=slice
	$(MAKE) -f scripts/checks.mk check-clock-gating check-clock-gating-bad LEVEL=slice
	$(MAKE) -f scripts/checks.mk check-clock-gating check-clock-gating-bad LEVEL=top

# Every configuration to GDS, the whole sign-off of each level and the project's own checks
# Revision A is built first, and each top runs after its slice's whole sign-off.
# The runs can go side by side, three at a time (make -k -j3 signoff): four sign-off
# runs of tops with their simulators and timers outgrew a 47 GB machine. SIGNOFF_FLAGS
# takes --release for a release run.
SIGNOFF_FLAGS ?=
REV_B_CHECKS := CHECKS_OUT=build/checks/rev_b SLICE_DEF=build/eco/slice/6_final.def SLICE_NETLIST=build/eco/slice/6_final.v \
	SLICE_SPEF=build/eco/slice/views/mre_slice.spef SLICE_VIEW_LEF=build/eco/slice/views/mre_slice.lef RESET_RTL=build/eco/rtl \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_eco/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_eco/report.json

.PHONY: signoff-slice signoff-top signoff-slice-eco signoff-top-eco checks-rev-a checks-rev-b top-layout
signoff: checks-rev-a checks-rev-b checks-1100 checks-spare checks-metal checks-power checks-l3
	@failed=$$(ls $(SIGNOFF_OUT)/*.failed 2>/dev/null || true); \
	if [ -n "$$failed" ]; then echo "sign-off runs that did not pass: $$failed"; exit 1; fi

# A sign-off run that fails is noted, and the rest still runs; make signoff fails at its end.
signoff_run = rm -f $(SIGNOFF_OUT)/$(2).failed; mkdir -p $(SIGNOFF_OUT); \
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(2) || echo $$? > $(SIGNOFF_OUT)/$(2).failed

signoff-slice: gds-slice
	$(call signoff_run,mre_slice,mre_slice)

# The top is placed on the routed slice's views, so they come first.
top-layout: views-slice
	$(MAKE) gds-top

signoff-top: signoff-slice top-layout
	$(call signoff_run,mre_top,mre_top)

signoff-slice-eco: signoff-slice eco-sources synth-eco-slice eco-slice views-eco-slice
	$(call signoff_run,mre_slice_eco,mre_slice_eco)

signoff-top-eco: signoff-slice-eco top-layout
	$(MAKE) gds-eco-top
	$(call signoff_run,mre_top_eco,mre_top_eco)

checks-rev-a: signoff-slice signoff-top views-slice
	@rm -f $(SIGNOFF_OUT)/checks_slice.failed $(SIGNOFF_OUT)/checks_top.failed $(SIGNOFF_OUT)/channel_rows.failed
	$(MAKE) channel-rows-bad || touch $(SIGNOFF_OUT)/channel_rows.failed
	$(MAKE) -k checks LEVEL=slice || touch $(SIGNOFF_OUT)/checks_slice.failed
	$(MAKE) -k checks LEVEL=top || touch $(SIGNOFF_OUT)/checks_top.failed

checks-rev-b: signoff-slice-eco signoff-top-eco
	@rm -f $(SIGNOFF_OUT)/eco_count.failed $(SIGNOFF_OUT)/eco_top_same.failed $(SIGNOFF_OUT)/checks_slice_eco.failed $(SIGNOFF_OUT)/checks_top_eco.failed
	@rm -f $(SIGNOFF_OUT)/prune_hold.failed
	$(MAKE) eco-count eco-count-bad || touch $(SIGNOFF_OUT)/eco_count.failed
	$(MAKE) e5-check e5-bad review-b-bad || touch $(SIGNOFF_OUT)/prune_hold.failed
	$(MAKE) eco-top-same eco-top-same-bad || touch $(SIGNOFF_OUT)/eco_top_same.failed
	$(MAKE) -k checks LEVEL=slice $(REV_B_CHECKS) || touch $(SIGNOFF_OUT)/checks_slice_eco.failed
	$(MAKE) -k checks LEVEL=top $(REV_B_CHECKS) || touch $(SIGNOFF_OUT)/checks_top_eco.failed

clean: $(CLEAN_TARGETS)

FORCE:
