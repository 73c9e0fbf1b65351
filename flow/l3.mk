# Three-lane derivative: revision D at three copy lanes a slice, with an
# outline, pins and floorplan of its own

L3_OUT := build/l3
L3_SLICE_OUT := $(L3_OUT)/slice
L3_TOP_OUT := $(L3_OUT)/top
L3_PATCHES := $(wildcard eco/l3/rtl.patch eco/l3/tb.patch)

L3_SLICE_RTL := $(patsubst $(POWER_OUT)/%,$(L3_OUT)/%,$(POWER_SLICE_RTL))
L3_TOP_RTL := $(patsubst $(POWER_OUT)/%,$(L3_OUT)/%,$(POWER_TOP_RTL))

.PHONY: l3-sources clean-l3

l3-sources: $(L3_OUT)/stamps/sources

# Revision D's patched copy with the derivative's patches on top
$(L3_OUT)/stamps/sources: $(POWER_OUT)/stamps/sources FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES) $(POWER_PATCHES) $(L3_PATCHES),$(L3_PATCHES))
	@if [ ! -f $(L3_OUT)/sources.done ] || [ $@ -nt $(L3_OUT)/sources.done ]; then \
		set -e; \
		rm -rf $(L3_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(L3_OUT)/sources.done; \
		cp -r $(POWER_OUT)/rtl $(POWER_OUT)/tb $(POWER_OUT)/model $(L3_OUT)/; \
		for patch in $(L3_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 -d $(L3_OUT) --batch --forward --dry-run --quiet < $$patch; \
			patch -p1 -d $(L3_OUT) --batch --forward --no-backup-if-mismatch < $$patch; \
		done; \
		touch $(L3_OUT)/sources.done; \
	fi

# Mean clock arrival at the derivative's slice port registers by corner, in
# ps, from its sign-off run; the top's trunk is balanced on it
L3_SLICE_CLOCK_ARRIVAL := SS 271.1 TT 202.8 FF 164.6

L3_SPARE_CTRL_FLOPS := $(POWER_SPARE_CTRL_FLOPS)

# Both levels by the released scripts with the spare stage and revision D's
# memory clock step, in the column floorplan, with pins of their own
L3_VARS := MRE_PERIOD=1000 SLICE_OUT=$(L3_SLICE_OUT) TOP_OUT=$(L3_TOP_OUT) \
	"SLICE_RTL=$(L3_SLICE_RTL)" "TOP_RTL=$(L3_TOP_RTL)" SLICE_SPARES=1 TOP_SPARES=1 \
	SLICE_MACRO_CLOCKS=gated SLICE_FLOORPLAN=columns SLICE_KEEP_PORT_BUFFERS=1 SLICE_SPARE_PICK_REACH=10 SLICE_ECO_VT_MARGIN=15 "TOP_SLICE_CLOCK_ARRIVAL=$(L3_SLICE_CLOCK_ARRIVAL)" TOP_HOLD_MARGIN=35 TOP_ROUTE_HOLD_MARGIN=25 TOP_CLOCK_PIN_CELL=BUFx4_ASAP7_75t_L \
	"SLICE_SPARE_CTRL_FLOPS=$(L3_SPARE_CTRL_FLOPS)" \
	TOP_SLICE_VIEWS=$(L3_SLICE_OUT)/views TOP_SLICE_GDS=$(L3_SLICE_OUT)/6_final.gds \
	SLICE_PINS_DEF= TOP_PINS_DEF=

.PHONY: synth-slice-l3 place-slice-l3 cts-slice-l3 gds-slice-l3 views-slice-l3 place-top-l3 gds-top-l3 \
	signoff-slice-l3 signoff-top-l3

synth-slice-l3: l3-sources
	$(MAKE) $(L3_VARS) synth-slice

place-slice-l3: l3-sources
	$(MAKE) $(L3_VARS) place-slice

cts-slice-l3: l3-sources
	$(MAKE) $(L3_VARS) cts-slice

gds-slice-l3: l3-sources
	$(MAKE) $(L3_VARS) gds-slice final-slice
	$(MAKE) $(L3_SLICE_OUT)/6_final_spares.png $(L3_SLICE_OUT)/6_final_gates.png $(L3_SLICE_OUT)/6_final_columns.png

# The routed slice with its macro columns and lane spans marked
$(L3_SLICE_OUT)/6_final_columns.png: $(L3_SLICE_OUT)/6_final.png flow/slice/mark_columns.py
	$(PYTHON_EXE) flow/slice/mark_columns.py $(L3_SLICE_OUT)/6_final.def $< $@

$(L3_SLICE_OUT)/6_final_spares.png: $(L3_SLICE_OUT)/6_final.png $(L3_SLICE_OUT)/3_spares.rpt flow/slice/mark_spares.py
	$(PYTHON_EXE) flow/slice/mark_spares.py $(L3_SLICE_OUT)/3_spares.rpt $(L3_SLICE_OUT)/6_final.def $< $@

$(L3_SLICE_OUT)/6_final_gates.png: $(L3_SLICE_OUT)/6_final.png $(L3_SLICE_OUT)/4_macro_clocks.rpt flow/slice/mark_gates.py
	$(PYTHON_EXE) flow/slice/mark_gates.py $(L3_SLICE_OUT)/4_macro_clocks.rpt $(L3_SLICE_OUT)/6_final.def $< $@

views-slice-l3: gds-slice-l3
	$(MAKE) $(L3_VARS) views-slice

place-top-l3: views-slice-l3
	$(MAKE) $(L3_VARS) place-top

gds-top-l3: views-slice-l3
	$(MAKE) $(L3_VARS) gds-top final-top pictures-top

signoff-slice-l3: gds-slice-l3
	$(call signoff_run,mre_slice_l3,mre_slice_l3)

signoff-top-l3: signoff-slice-l3 gds-top-l3
	$(call signoff_run,mre_top_l3,mre_top_l3)

CLEAN_TARGETS += clean-l3
clean-l3:
	rm -rf $(L3_OUT)

# Hand-off of the derivative, in a folder of its own
.PHONY: handoff-l3
handoff: handoff-l3
handoff-l3: gds-top-l3
	$(MAKE) $(L3_VARS) HANDOFF_A=build/handoff/l3 HANDOFF_WORK=build/handoff/work_l3 \
		HANDOFF_A_TITLE="three-lane derivative (revision D at three copy lanes a slice)" handoff-rev-a

# In CI: the derivative's locked limits and design, revision C's bench with the
# derivative's patch at three lanes, the macro duty check's damaged inputs, the
# walker test on revision D's walker at three lanes, which must fail, and
# its slice through placement in a folder of its own with the floorplan and
# clock-gating checks and the damaged inputs of a copy pin outside its lane's
# span, a spare group removed and a memory clock pin off its gate
L3_CI_VARS = $(L3_VARS) SLICE_OUT=build/ci_l3/slice
L3_CI_CHECKS = $(L3_CI_VARS) $(L3_GROUP_COUNTS) CHECKS_OUT=build/checks/ci_l3 SLICE_STAGE=3_place COPY_LANES=3 \
	GATED_MEMORIES=1 GATED_BANKS=1 MEMORY_PINS_SLICE=10

.PHONY: ci-l3
ci-l3: l3-sources
	$(SIGNOFF) run signoff/mre_slice_l3.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_l3
	$(SIGNOFF) run signoff/mre_top_l3.toml --only lock,design --out $(SIGNOFF_OUT)/ci_top_l3
	$(MAKE) macro-duty-l3-bad l3-walker-bad
	$(MAKE) $(L3_CI_VARS) place-slice
	$(MAKE) -f scripts/checks.mk check-floorplan check-floorplan-lanes-bad check-spares-bad check-clock-gating \
		check-clock-gating-memory-bad LEVEL=slice $(L3_CI_CHECKS)
