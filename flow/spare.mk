# The spare base: revision B's RTL laid out again at 1.0 GHz with spare groups
# at both levels, in revision A's outline and with its pins

SPARE_OUT := build/spare
SPARE_SLICE_OUT := $(SPARE_OUT)/slice
SPARE_TOP_OUT := $(SPARE_OUT)/top
# Revision A's routed layouts, whose pins the spare base copies. They are
# passed on by name, because in the spare base's own sub-makes SLICE_OUT and
# TOP_OUT name the spare base's folders, and a sub-make of theirs would
# otherwise take the spare base's own DEFs as the pin reference.
SPARE_PINS_SLICE ?= $(abspath $(SLICE_OUT)/6_final.def)
SPARE_PINS_TOP ?= $(abspath $(TOP_OUT)/6_final.def)
SPARE_VARS := MRE_PERIOD=1000 SLICE_OUT=$(SPARE_SLICE_OUT) TOP_OUT=$(SPARE_TOP_OUT) \
	"SLICE_RTL=$(ECO_SLICE_RTL)" SLICE_SPARES=1 TOP_SPARES=1 TOP_CLOCK_PIN_CELL= \
	TOP_SLICE_VIEWS=$(SPARE_SLICE_OUT)/views TOP_SLICE_GDS=$(SPARE_SLICE_OUT)/6_final.gds \
	SPARE_PINS_SLICE=$(SPARE_PINS_SLICE) SPARE_PINS_TOP=$(SPARE_PINS_TOP) \
	SLICE_PINS_DEF=$(SPARE_PINS_SLICE) TOP_PINS_DEF=$(SPARE_PINS_TOP)
# Groups that the spare stage places at each level
SPARE_GROUP_COUNTS := SPARE_GROUPS_SLICE=18 SPARE_GROUPS_TOP=19
SPARE_CHECKS = $(SPARE_VARS) $(SPARE_GROUP_COUNTS) CHECKS_OUT=build/checks/spare RESET_RTL=$(ECO_OUT)/rtl \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_spare/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_spare/report.json

.PHONY: place-slice-spare gds-slice-spare views-slice-spare place-top-spare gds-top-spare signoff-slice-spare \
	signoff-top-spare checks-spare clean-spare

place-slice-spare: eco-sources
	$(MAKE) $(SPARE_VARS) place-slice

gds-slice-spare: eco-sources $(SLICE_OUT)/6_final.def
	$(MAKE) $(SPARE_VARS) gds-slice final-slice
	$(MAKE) $(SPARE_SLICE_OUT)/6_final_spares.png

# The routed slice's picture with its spare groups marked
$(SPARE_SLICE_OUT)/6_final_spares.png: $(SPARE_SLICE_OUT)/6_final.png $(SPARE_SLICE_OUT)/3_spares.rpt flow/slice/mark_spares.py
	$(PYTHON_EXE) flow/slice/mark_spares.py $(SPARE_SLICE_OUT)/3_spares.rpt $(SPARE_SLICE_OUT)/6_final.def $< $@

views-slice-spare: gds-slice-spare
	$(MAKE) $(SPARE_VARS) views-slice

place-top-spare: views-slice-spare top-layout
	$(MAKE) $(SPARE_VARS) place-top

gds-top-spare: views-slice-spare top-layout
	$(MAKE) $(SPARE_VARS) gds-top final-top pictures-top

signoff-slice-spare: gds-slice-spare
	$(call signoff_run,mre_slice_spare,mre_slice_spare)

signoff-top-spare: signoff-slice-spare gds-top-spare
	$(call signoff_run,mre_top_spare,mre_top_spare)

checks-spare: signoff-top-spare
	@rm -f $(SIGNOFF_OUT)/checks_slice_spare.failed $(SIGNOFF_OUT)/checks_top_spare.failed
	$(MAKE) -f scripts/checks.mk check-spares-bad LEVEL=slice $(SPARE_CHECKS) || touch $(SIGNOFF_OUT)/checks_slice_spare.failed
	$(MAKE) -f scripts/checks.mk check-spares-bad LEVEL=top $(SPARE_CHECKS) || touch $(SIGNOFF_OUT)/checks_top_spare.failed
	$(MAKE) -k checks LEVEL=slice $(SPARE_CHECKS) || touch $(SIGNOFF_OUT)/checks_slice_spare.failed
	$(MAKE) -k checks LEVEL=top $(SPARE_CHECKS) || touch $(SIGNOFF_OUT)/checks_top_spare.failed

CLEAN_TARGETS += clean-spare
clean-spare:
	rm -rf $(SPARE_OUT)

# In CI: the spare base's locked limits and its design, and its slice through
# placement with the spare targets and their damaged input. CI has no routed
# revision A to copy pins from, so this slice places its own, in a folder of
# its own.
SPARE_CI_VARS = $(SPARE_VARS) SLICE_PINS_DEF= SLICE_OUT=build/ci_spare/slice

.PHONY: ci-spare
ci-spare: eco-sources
	$(SIGNOFF) run signoff/mre_slice_spare.toml --only lock,design --out $(SIGNOFF_OUT)/ci_slice_spare
	$(SIGNOFF) run signoff/mre_top_spare.toml --only lock,design --out $(SIGNOFF_OUT)/ci_top_spare
	$(MAKE) $(SPARE_CI_VARS) place-slice
	$(MAKE) -f scripts/checks.mk check-floorplan check-spares-bad LEVEL=slice $(SPARE_CI_VARS) $(SPARE_GROUP_COUNTS) \
		CHECKS_OUT=build/checks/ci_spare SLICE_STAGE=3_place

# Hand-off of the spare base, in a folder of its own
.PHONY: handoff-spare
handoff: handoff-spare
handoff-spare: gds-top-spare
	$(MAKE) $(SPARE_VARS) HANDOFF_A=build/handoff/spare HANDOFF_WORK=build/handoff/work_spare \
		HANDOFF_A_TITLE="spare base (revision B's function with spare cells)" handoff-rev-a
