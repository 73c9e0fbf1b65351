# Revision D: revision C's function on a new base with gated memory and
# register clocks, in revision A's outline and with its pins and spare groups

POWER_OUT := build/power
POWER_SLICE_OUT := $(POWER_OUT)/slice
POWER_TOP_OUT := $(POWER_OUT)/top
POWER_PATCHES := $(wildcard eco/rev_d/rtl.patch eco/rev_d/tb.patch)

# The patch adds the memory clock gate's file to the common RTL.
POWER_NEW_RTL := $(POWER_OUT)/rtl/common/mre_memory_clock_gate.sv
POWER_SLICE_RTL := $(addprefix $(POWER_OUT)/,rtl/mre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))) \
	$(POWER_NEW_RTL)
POWER_TOP_RTL := $(POWER_SLICE_RTL) $(addprefix $(POWER_OUT)/,$(sort $(wildcard rtl/top/*.sv)))

.PHONY: power-sources clean-power

power-sources: $(POWER_OUT)/stamps/sources

# Revision C's patched copy with revision D's patches on top
$(POWER_OUT)/stamps/sources: $(METAL_OUT)/stamps/sources FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES),$(POWER_PATCHES))
	@if [ ! -f $(POWER_OUT)/sources.done ] || [ $@ -nt $(POWER_OUT)/sources.done ]; then \
		set -e; \
		rm -rf $(POWER_OUT)/rtl $(POWER_OUT)/tb $(POWER_OUT)/model $(POWER_OUT)/sources.done; \
		cp -r $(METAL_OUT)/rtl $(METAL_OUT)/tb $(METAL_OUT)/model $(POWER_OUT)/; \
		for patch in $(POWER_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 -d $(POWER_OUT) --batch --forward --dry-run --quiet < $$patch; \
			patch -p1 -d $(POWER_OUT) --batch --forward --no-backup-if-mismatch < $$patch; \
		done; \
		touch $(POWER_OUT)/sources.done; \
	fi

# Mean clock arrival at revision D's slice port registers by corner, in ps,
# from its sign-off run (d04); the top's trunk is balanced on it
POWER_SLICE_CLOCK_ARRIVAL := SS 287.5 TT 212.3 FF 170.0

# The four CTRL flops, whose gate puts them apart from the discard counter
# that the released patterns also take
POWER_SPARE_CTRL_FLOPS := u_regs.enable?_* u_regs.discard?_* u_regs.prune?_* u_regs.keep_ports?_*

# Groups that the spare stage places at each level. The slice's CTRL centre
# stands 22 um from the grid point at (29.2, 133.4), which the spare base's
# centre kept free, so that point takes a group of its own.
POWER_GROUP_COUNTS := SPARE_GROUPS_SLICE=19 SPARE_GROUPS_TOP=19

# The top's hold repair after the tree keeps 35 ps, as the derivative's does.
# With 12, scan_in[0] reached the strip's first spare flop with -0.5 ps of
# hold at FF in flat timing, the path on which the derivative's top lost hold
# the same way; with 35 flat timing reads +19.4 ps worst hold.
# Both levels by the released scripts with the spare stage, and the slice's
# memory clock gates hung on the tree by a step of their own. Revision A's
# routed layouts give the pins, passed on by name as for the spare base.
POWER_VARS := MRE_PERIOD=1000 SLICE_OUT=$(POWER_SLICE_OUT) TOP_OUT=$(POWER_TOP_OUT) \
	"SLICE_RTL=$(POWER_SLICE_RTL)" "TOP_RTL=$(POWER_TOP_RTL)" SLICE_SPARES=1 TOP_SPARES=1 TOP_CLOCK_PIN_CELL= \
	SLICE_MACRO_CLOCKS=gated "TOP_SLICE_CLOCK_ARRIVAL=$(POWER_SLICE_CLOCK_ARRIVAL)" TOP_HOLD_MARGIN=35 \
	"SLICE_SPARE_CTRL_FLOPS=$(POWER_SPARE_CTRL_FLOPS)" \
	TOP_SLICE_VIEWS=$(POWER_SLICE_OUT)/views TOP_SLICE_GDS=$(POWER_SLICE_OUT)/6_final.gds \
	SPARE_PINS_SLICE=$(SPARE_PINS_SLICE) SPARE_PINS_TOP=$(SPARE_PINS_TOP) \
	SLICE_PINS_DEF=$(SPARE_PINS_SLICE) TOP_PINS_DEF=$(SPARE_PINS_TOP)
POWER_CHECKS = $(POWER_VARS) $(POWER_GROUP_COUNTS) CHECKS_OUT=build/checks/power RESET_RTL=$(POWER_OUT)/rtl \
	GATED_MEMORIES=1 GATED_BANKS=1 \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_power/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_power/report.json

.PHONY: place-slice-power cts-slice-power gds-slice-power views-slice-power place-top-power gds-top-power \
	signoff-slice-power signoff-top-power checks-power

place-slice-power: power-sources
	$(MAKE) $(POWER_VARS) place-slice

cts-slice-power: power-sources $(SLICE_OUT)/6_final.def
	$(MAKE) $(POWER_VARS) cts-slice

gds-slice-power: power-sources $(SLICE_OUT)/6_final.def
	$(MAKE) $(POWER_VARS) gds-slice final-slice
	$(MAKE) $(POWER_SLICE_OUT)/6_final_spares.png $(POWER_SLICE_OUT)/6_final_gates.png

# The routed slice's pictures, with its spare groups and its memory clock gates marked
$(POWER_SLICE_OUT)/6_final_spares.png: $(POWER_SLICE_OUT)/6_final.png $(POWER_SLICE_OUT)/3_spares.rpt flow/slice/mark_spares.py
	$(PYTHON_EXE) flow/slice/mark_spares.py $(POWER_SLICE_OUT)/3_spares.rpt $(POWER_SLICE_OUT)/6_final.def $< $@

$(POWER_SLICE_OUT)/6_final_gates.png: $(POWER_SLICE_OUT)/6_final.png $(POWER_SLICE_OUT)/4_macro_clocks.rpt flow/slice/mark_gates.py
	$(PYTHON_EXE) flow/slice/mark_gates.py $(POWER_SLICE_OUT)/4_macro_clocks.rpt $(POWER_SLICE_OUT)/6_final.def $< $@

views-slice-power: gds-slice-power
	$(MAKE) $(POWER_VARS) views-slice

place-top-power: views-slice-power top-layout
	$(MAKE) $(POWER_VARS) place-top

gds-top-power: views-slice-power top-layout
	$(MAKE) $(POWER_VARS) gds-top final-top pictures-top

signoff-slice-power: gds-slice-power
	$(call signoff_run,mre_slice_power,mre_slice_power)

signoff-top-power: signoff-slice-power gds-top-power
	$(call signoff_run,mre_top_power,mre_top_power)

checks-power: signoff-top-power
	@rm -f $(SIGNOFF_OUT)/checks_slice_power.failed $(SIGNOFF_OUT)/checks_top_power.failed $(SIGNOFF_OUT)/macro_duty.failed
	$(MAKE) macro-duty-check macro-duty-bad || touch $(SIGNOFF_OUT)/macro_duty.failed
	$(MAKE) checks-power-level LEVEL=slice || touch $(SIGNOFF_OUT)/checks_slice_power.failed
	$(MAKE) checks-power-level LEVEL=top || touch $(SIGNOFF_OUT)/checks_top_power.failed

# One level's checks on the layouts as they stand, with the damaged inputs of
# the spare targets and of the memory gates
.PHONY: checks-power-level
checks-power-level:
	$(MAKE) -k -f scripts/checks.mk check-spares-bad check-clock-gating-memory-bad LEVEL=$(LEVEL) $(POWER_CHECKS)
	$(MAKE) -k checks LEVEL=$(LEVEL) $(POWER_CHECKS)

CLEAN_TARGETS += clean-power
clean-power:
	rm -rf $(POWER_OUT)

# In CI: revision D's locked limits and design, revision C's bench on revision
# D's RTL, and its slice through placement with the spare targets, the memory
# clock gates and the clock-gating check's damaged input. CI has no routed
# revision A to copy pins from, so this slice places its own, in a folder of
# its own.
POWER_CI_VARS = $(POWER_VARS) SLICE_PINS_DEF= SLICE_OUT=build/ci_power/slice
# Placed with pins of its own, CI's slice has its CTRL centre 13.6 um from the
# grid point at (68.2, 133.4), under the 15 um that keeps a grid group away
# from it, so it takes 18 groups.
POWER_CI_CHECKS = $(POWER_CI_VARS) SPARE_GROUPS_SLICE=18 SPARE_GROUPS_TOP=19 CHECKS_OUT=build/checks/ci_power SLICE_STAGE=3_place \
	GATED_MEMORIES=1 GATED_BANKS=1

.PHONY: ci-power
ci-power: power-sources
	$(SIGNOFF) run signoff/mre_slice_power.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_power
	$(SIGNOFF) run signoff/mre_top_power.toml --only lock,design --out $(SIGNOFF_OUT)/ci_top_power
	$(MAKE) $(POWER_CI_VARS) place-slice
	$(MAKE) -f scripts/checks.mk check-floorplan check-spares-bad check-clock-gating check-clock-gating-memory-bad \
		LEVEL=slice $(POWER_CI_CHECKS)

# Hand-off of revision D, in a folder of its own
.PHONY: handoff-power
handoff: handoff-power
handoff-power: gds-top-power
	$(MAKE) $(POWER_VARS) HANDOFF_A=build/handoff/rev_d HANDOFF_WORK=build/handoff/work_power \
		HANDOFF_A_TITLE="revision D (revision C's function with gated memory and register clocks)" handoff-rev-a
