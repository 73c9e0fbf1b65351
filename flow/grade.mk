# The 1.1 GHz grade: revision A's RTL laid out again for a 909 ps core clock,
# in revision A's outline, with its pins, in build folders of its own

GRADE_OUT := build/grade
GRADE_PERIOD := 909
GRADE_SLICE_OUT := $(GRADE_OUT)/slice
GRADE_TOP_OUT := $(GRADE_OUT)/top
# Revision A's routed layouts give the pins of both levels. No wire of the
# top's clock trees runs longer than 70 um, the trunk's repeat distance: the
# tree builder had left one of 103 um from a clock gate's root buffer, which
# read 61.4 ps of slew at SS on the sign-off's parasitics, against 54.5 ps.
# After the timing ECO, the paths whose cells it took to SLVT keep 4 ps of hold
# at FF by the guard's own timing: with the repeaters, the copy-ready input
# cpy_ready[4] read -0.6 ps at sign-off, and on one layout that timing read
# the four copy-ready inputs under 3 ps 1.7 to 2.5 ps better than sign-off.
# Setup repair keeps 30 ps, since the repeaters moved flat timing's reference
# register for the output budgets to another pair than the launching slice's
# (flow/top/settings.tcl).
GRADE_VARS := MRE_PERIOD=$(GRADE_PERIOD) SLICE_OUT=$(GRADE_SLICE_OUT) TOP_OUT=$(GRADE_TOP_OUT) TOP_TREE_REPEAT=70 TOP_ECO_HOLD_GUARD=4 \
	TOP_SETUP_MARGIN=30 \
	TOP_SLICE_VIEWS=$(GRADE_SLICE_OUT)/views TOP_SLICE_GDS=$(GRADE_SLICE_OUT)/6_final.gds \
	SLICE_PINS_DEF=$(abspath $(SLICE_OUT)/6_final.def) TOP_PINS_DEF=$(abspath $(TOP_OUT)/6_final.def)
GRADE_CHECKS = $(GRADE_VARS) CHECKS_OUT=build/checks/grade \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_1100/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_1100/report.json

.PHONY: gds-slice-1100 views-slice-1100 gds-top-1100 pictures-1100 signoff-slice-1100 signoff-top-1100 checks-1100 clean-grade

gds-slice-1100: $(SLICE_OUT)/6_final.def
	$(MAKE) $(GRADE_VARS) gds-slice final-slice

views-slice-1100: gds-slice-1100
	$(MAKE) $(GRADE_VARS) views-slice

gds-top-1100: views-slice-1100 top-layout
	$(MAKE) $(GRADE_VARS) gds-top final-top pictures-top

pictures-1100:
	$(MAKE) $(GRADE_VARS) final-slice pictures-top

# The capture gate's tree with its repeaters, marked on the top's picture
.PHONY: clock-picture-1100
clock-picture-1100:
	$(MAKE) $(GRADE_VARS) "TOP_CLOCK_MARKS=u_reg_core.u_capture_gate.u_icg clkbuf_0__1129_ clkbuf_1_0_0__1129_ clkbuf_2_0_0__1129_ clkbuf_repeat_clknet_*__1129__*" \
		clock-picture-top

signoff-slice-1100: gds-slice-1100
	$(call signoff_run,mre_slice_1100,mre_slice_1100)

signoff-top-1100: signoff-slice-1100 gds-top-1100
	$(call signoff_run,mre_top_1100,mre_top_1100)

checks-1100: signoff-top-1100
	@rm -f $(SIGNOFF_OUT)/checks_slice_1100.failed $(SIGNOFF_OUT)/checks_top_1100.failed
	$(MAKE) -k checks LEVEL=slice $(GRADE_CHECKS) || touch $(SIGNOFF_OUT)/checks_slice_1100.failed
	$(MAKE) -k checks LEVEL=top $(GRADE_CHECKS) || touch $(SIGNOFF_OUT)/checks_top_1100.failed

CLEAN_TARGETS += clean-grade
clean-grade:
	rm -rf $(GRADE_OUT)

# Hand-off of the grade, in a folder of its own
.PHONY: handoff-1100
handoff: handoff-1100
handoff-1100: gds-top-1100
	$(MAKE) $(GRADE_VARS) HANDOFF_A=build/handoff/grade_1100 HANDOFF_WORK=build/handoff/work_1100 \
		HANDOFF_A_TITLE="1.1 GHz grade of revision A" handoff-rev-a

# In CI: the grade's locked limits and its design, beside revision A's runs
.PHONY: ci-1100
ci-1100:
	$(SIGNOFF) run signoff/mre_slice_1100.toml --only lock,design --out $(SIGNOFF_OUT)/ci_slice_1100
	$(SIGNOFF) run signoff/mre_top_1100.toml --only lock,design --out $(SIGNOFF_OUT)/ci_top_1100
