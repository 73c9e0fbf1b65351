# Own checks of the three-lane derivative, at each level as revision D's run
# Needs flow/l3.mk (L3_VARS, L3_OUT) and flow/power.mk, included before it.

L3_CHECKS_OUT ?= build/checks/l3

# Spare groups by the spare base's rule. The slice has two at CTRL, one at each
# lane's member pick, three more for lane 0, whose s3 and copy_emit flops stood
# over 10 um from every group before them (SLICE_SPARE_PICK_REACH), and 11 on
# the grid points that have free rows and keep 15 um from those (its
# 3_spares.rpt). The top has one at the register port, one at each spine half
# and one every 50 um along the north strip, 18 over its 899.5 um.
L3_GROUP_COUNTS := SPARE_GROUPS_SLICE=19 SPARE_GROUPS_TOP=21

L3_CHECKS = $(L3_VARS) $(L3_GROUP_COUNTS) CHECKS_OUT=$(L3_CHECKS_OUT) RESET_RTL=$(L3_OUT)/rtl COPY_LANES=3 \
	GATED_MEMORIES=1 GATED_BANKS=1 MEMORY_PINS_SLICE=10 MEMORY_PINS_TOP=80 MACRO_CLOCKS_IN_SHIFT=0 \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_l3/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_l3/report.json

.PHONY: checks-l3 checks-l3-level

# Revision D's routed slice is the damaged input of the memory clocks in shift.
checks-l3: signoff-top-l3 gds-slice-power
	@rm -f $(SIGNOFF_OUT)/checks_slice_l3.failed $(SIGNOFF_OUT)/checks_top_l3.failed $(SIGNOFF_OUT)/macro_duty_l3.failed
	$(MAKE) macro-duty-l3-check macro-duty-l3-bad || touch $(SIGNOFF_OUT)/macro_duty_l3.failed
	$(MAKE) checks-l3-level LEVEL=slice || touch $(SIGNOFF_OUT)/checks_slice_l3.failed
	$(MAKE) checks-l3-level LEVEL=top || touch $(SIGNOFF_OUT)/checks_top_l3.failed

# One level's checks on the layouts as they stand, with the damaged inputs of
# the spare targets, the memory gates, the lane spans and, at the slice, the
# memory clocks in shift
checks-l3-level:
	$(MAKE) -k -f scripts/checks.mk check-spares-bad check-clock-gating-memory-bad check-floorplan-lanes-bad \
		$(if $(filter slice,$(LEVEL)),check-scan-macro-clocks-bad) LEVEL=$(LEVEL) $(L3_CHECKS)
	$(MAKE) -k checks LEVEL=$(LEVEL) $(L3_CHECKS)
