# Revision C: keep_ports, as patches on revision B's sources and a metal-only
# change on the spare base's routed slice

METAL_OUT := build/metal
METAL_SLICE_OUT := $(METAL_OUT)/slice
METAL_TOP_OUT := $(METAL_OUT)/top
METAL_PATCHES := $(wildcard eco/rev_c/rtl.patch eco/rev_c/tb.patch)
METAL_SLICE_RTL := $(patsubst rtl/%,$(METAL_OUT)/rtl/%,$(SLICE_RTL))

.PHONY: metal-sources clean-metal

metal-sources: $(METAL_OUT)/stamps/sources

# Revision B's patched copy with revision C's patches on top
$(METAL_OUT)/stamps/sources: $(ECO_OUT)/stamps/sources FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(METAL_PATCHES),$(METAL_PATCHES))
	@if [ ! -f $(METAL_OUT)/sources.done ] || [ $@ -nt $(METAL_OUT)/sources.done ]; then \
		set -e; \
		rm -rf $(METAL_OUT)/rtl $(METAL_OUT)/tb $(METAL_OUT)/model $(METAL_OUT)/sources.done; \
		cp -r $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(METAL_OUT)/; \
		for patch in $(METAL_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 -d $(METAL_OUT) --batch --forward --dry-run --quiet < $$patch; \
			patch -p1 -d $(METAL_OUT) --batch --forward --no-backup-if-mismatch < $$patch; \
		done; \
		touch $(METAL_OUT)/sources.done; \
	fi

# Synthesis of revision C's slice, for equivalence with the changed layout
.PHONY: synth-metal-slice metal-slice views-metal-slice gds-metal-top
synth-metal-slice: $(METAL_SLICE_OUT)/1_synth.v

$(METAL_SLICE_OUT)/stamps/synth: $(METAL_OUT)/stamps/sources FORCE
	@mkdir -p $(METAL_SLICE_OUT)
	$(call content_stamp,$(METAL_SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SYNTH_INPUTS),$(THREADS))

$(METAL_SLICE_OUT)/1_synth.v: $(METAL_SLICE_OUT)/stamps/synth
	@mkdir -p $(METAL_SLICE_OUT)/logs
	rm -rf $(METAL_SLICE_OUT)/1_synth.stages
	PLATFORM_DIR=$(PLATFORM_DIR) $(call synth,mre_slice,$(METAL_SLICE_OUT),$(SLICE_SDC),$(METAL_SLICE_RTL),rst,) \
		2>&1 | tee $(METAL_SLICE_OUT)/logs/1_synth.log
	touch $@

# The metal-only change on the spare base's routed slice
METAL_SLICE_START := $(SPARE_SLICE_OUT)/6_final.def
METAL_SLICE_SCRIPTS := $(addprefix flow/metal/,slice_metal.tcl splice.py slice_final.tcl) flow/eco/eco_edit.tcl \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl timing_report.tcl)
metal_slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(METAL_SLICE_OUT)) START_DEF=$(abspath $(METAL_SLICE_START)) \
	SDC_FILE=$(abspath $(SLICE_SDC)) THREADS=$(THREADS)

metal-slice: $(METAL_SLICE_OUT)/6_final.gds

$(METAL_SLICE_OUT)/stamps/metal: gds-slice-spare FORCE
	$(call content_stamp,$(METAL_SLICE_START) $(METAL_SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED),$(THREADS))

$(METAL_SLICE_OUT)/6_final.odb: $(METAL_SLICE_OUT)/stamps/metal
	@mkdir -p $(METAL_SLICE_OUT)/logs
	$(metal_slice_env) $(call pnr,flow/metal/slice_metal.tcl) 2>&1 | tee $(METAL_SLICE_OUT)/logs/6_metal.log
	$(PYTHON_EXE) flow/metal/splice.py $(METAL_SLICE_START) $(METAL_SLICE_OUT)/6_metal_routed.def \
		$(METAL_SLICE_OUT)/6_metal_nets.txt $(METAL_SLICE_OUT)/6_final.def $(METAL_SLICE_OUT)/6_metal_layers.txt \
		| tee $(METAL_SLICE_OUT)/logs/6_splice.log
	$(metal_slice_env) $(call pnr,flow/metal/slice_final.tcl) 2>&1 | tee $(METAL_SLICE_OUT)/logs/6_final.log
	# The change keeps the spare base's outline, so the floorplan check reads its report.
	cp $(SPARE_SLICE_OUT)/outline.rpt $(METAL_SLICE_OUT)/outline.rpt

$(METAL_SLICE_OUT)/6_final.def: $(METAL_SLICE_OUT)/6_final.odb
	@test -f $@

$(METAL_SLICE_OUT)/6_final.gds: $(METAL_SLICE_OUT)/6_final.def flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py mre_slice $< $@ $(PLATFORM_DIR) $(SLICE_LEFS) -- $(SLICE_GDS_LIBRARIES) \
		2>&1 | tee $(METAL_SLICE_OUT)/logs/6_gds.log

# Views of revision C's slice for the top, one session for each corner
METAL_SLICE_VIEWS := $(METAL_SLICE_OUT)/views
metal_views_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(METAL_SLICE_OUT)) SDC_FILE=$(abspath $(SLICE_SDC)) \
	MRE_VIEWS=1 VIEWS_DIR=$(abspath $(METAL_SLICE_VIEWS)) VIEW_SOURCE=6_final THREADS=2

views-metal-slice: $(addprefix $(METAL_SLICE_VIEWS)/mre_slice_,ss.lib tt.lib ff.lib)

$(METAL_SLICE_VIEWS)/mre_slice_ss.lib: $(METAL_SLICE_VIEWS)/mre_slice.lef
	@test -f $@

$(METAL_SLICE_VIEWS)/mre_slice.lef: $(METAL_SLICE_OUT)/6_final.odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(METAL_SLICE_VIEWS) $(METAL_SLICE_OUT)/logs
	$(metal_views_env) VIEW_CORNER=SS $(call pnr,flow/slice/views.tcl) > $(METAL_SLICE_OUT)/logs/views_ss.log 2>&1

$(METAL_SLICE_VIEWS)/mre_slice_tt.lib $(METAL_SLICE_VIEWS)/mre_slice_ff.lib: $(METAL_SLICE_VIEWS)/mre_slice_%.lib: $(METAL_SLICE_OUT)/6_final.odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(METAL_SLICE_VIEWS) $(METAL_SLICE_OUT)/logs
	$(metal_views_env) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr,flow/slice/views.tcl) > $(METAL_SLICE_OUT)/logs/views_$*.log 2>&1

# Revision C's top: a copy of the spare base's routed top, with revision C's slice merged in
METAL_TOP_DEF := $(SPARE_TOP_OUT)/6_final.def

gds-metal-top: $(METAL_TOP_OUT)/6_final.gds

$(METAL_TOP_OUT)/stamps/def: gds-top-spare FORCE
	$(call content_stamp,$(METAL_TOP_DEF),$(METAL_TOP_DEF))

$(METAL_TOP_OUT)/6_final.def: $(METAL_TOP_OUT)/stamps/def
	cp $(METAL_TOP_DEF) $@

$(METAL_TOP_OUT)/6_final.gds: $(METAL_TOP_OUT)/6_final.def $(METAL_SLICE_OUT)/6_final.gds $(METAL_SLICE_VIEWS)/mre_slice.lef flow/top/gds.py
	@mkdir -p $(METAL_TOP_OUT)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/top/gds.py -rd def_file=$< -rd out=$@ \
		-rd slice_lef=$(METAL_SLICE_VIEWS)/mre_slice.lef -rd slice_gds=$(METAL_SLICE_OUT)/6_final.gds 2>&1 | tee $(METAL_TOP_OUT)/logs/6_gds.log

# Sign-off of both levels, each after the layout it rests on
.PHONY: signoff-slice-metal signoff-top-metal checks-metal
signoff-slice-metal: synth-metal-slice metal-slice views-metal-slice
	$(call signoff_run,mre_slice_metal,mre_slice_metal)

signoff-top-metal: signoff-slice-metal gds-top-spare
	$(MAKE) gds-metal-top
	$(call signoff_run,mre_top_metal,mre_top_metal)

# Revision C's own checks, as revision B's, on its slice and the spare base's top
METAL_CHECKS = CHECKS_OUT=build/checks/metal SLICE_OUT=$(METAL_SLICE_OUT) TOP_OUT=$(SPARE_TOP_OUT) \
	SLICE_SPEF=$(METAL_SLICE_OUT)/views/mre_slice.spef SLICE_VIEW_LEF=$(METAL_SLICE_OUT)/views/mre_slice.lef \
	TOP_SLICE_LEF=$(METAL_SLICE_OUT)/views/mre_slice.lef RESET_RTL=$(METAL_OUT)/rtl $(SPARE_GROUP_COUNTS) SPARE_MAX_USED=20 \
	IR_SLICE_REPORT=$(SIGNOFF_OUT)/mre_slice_metal/report.json IR_TOP_REPORT=$(SIGNOFF_OUT)/mre_top_metal/report.json

.PHONY: metal-top-same metal-top-same-bad
checks-metal: signoff-top-metal
	@rm -f $(SIGNOFF_OUT)/checks_slice_metal.failed $(SIGNOFF_OUT)/checks_top_metal.failed $(SIGNOFF_OUT)/metal_top_same.failed
	@rm -f $(SIGNOFF_OUT)/keep_ports.failed
	$(MAKE) keep-ports-check review-c-bad || touch $(SIGNOFF_OUT)/keep_ports.failed
	$(MAKE) metal-top-same metal-top-same-bad || touch $(SIGNOFF_OUT)/metal_top_same.failed
	$(MAKE) -k checks LEVEL=slice $(METAL_CHECKS) || touch $(SIGNOFF_OUT)/checks_slice_metal.failed
	$(MAKE) -k checks LEVEL=top $(METAL_CHECKS) || touch $(SIGNOFF_OUT)/checks_top_metal.failed

# Revision C's top keeps the spare base's layout part by part, as revision B's keeps revision A's
metal-top-same: $(METAL_TOP_OUT)/6_final.def
	$(PYTHON_EXE) scripts/check_same_layout.py $(METAL_TOP_DEF) $< | tee $(METAL_TOP_OUT)/6_same_layout.rpt

metal-top-same-bad: $(METAL_TOP_OUT)/6_final.def tests/cases/top_eco_moved.sed
	@mkdir -p $(METAL_OUT)/bad
	sed -f tests/cases/top_eco_moved.sed $< > $(METAL_OUT)/bad/top_6_final.def
	@if $(PYTHON_EXE) scripts/check_same_layout.py $(METAL_TOP_DEF) $(METAL_OUT)/bad/top_6_final.def > $(METAL_OUT)/bad/top_same.log; then \
		cat $(METAL_OUT)/bad/top_same.log; echo "the comparison passed a damaged input"; exit 1; \
	fi
	@grep -q '^FAIL cells and their places differ' $(METAL_OUT)/bad/top_same.log \
		|| { echo "the comparison did not name the moved cell's part"; exit 1; }
	@echo "the comparison failed on its damaged input, as it should"

# In CI: the lock and design checks of revision C, and its bench on its RTL.
# Both levels' configurations run the same block-level bench, so it runs once.
.PHONY: ci-metal
ci-metal: metal-sources
	$(SIGNOFF) run signoff/mre_slice_metal.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_slice_metal
	$(SIGNOFF) run signoff/mre_top_metal.toml --only lock,design --out $(SIGNOFF_OUT)/ci_top_metal

# Hand-off of revision C: its slice in the spare base's top, with the
# metal-only scripts, the patches and the layers that change
HANDOFF_C := $(HANDOFF_OUT)/rev_c
HANDOFF_C_METAL := $(addprefix flow/metal/,slice_metal.tcl splice.py slice_final.tcl) flow/eco/eco_edit.tcl \
	$(wildcard eco/rev_c/*.patch)
HANDOFF_C_FILES := $(call handoff_views,$(HANDOFF_C)) $(call handoff_constraints,$(HANDOFF_C)) \
	$(addprefix $(HANDOFF_C)/metal/,$(notdir $(HANDOFF_C_METAL)) layers.txt)

.PHONY: handoff-metal handoff-rev-c
handoff: handoff-metal
handoff-metal: handoff-spare gds-metal-top views-metal-slice
	$(MAKE) $(SPARE_VARS) HANDOFF_WORK=build/handoff/work_spare handoff-rev-c

handoff-rev-c: $(HANDOFF_C)/MANIFEST

$(HANDOFF_C)/slice/mre_slice.gds: $(METAL_SLICE_OUT)/6_final.gds
	$(handoff_copy)

$(HANDOFF_C)/slice/mre_slice.v: $(METAL_SLICE_OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(METAL_SLICE_OUT)/6_final.v $@

$(HANDOFF_C)/slice/mre_slice.lef: $(METAL_SLICE_VIEWS)/mre_slice.lef
	$(handoff_copy)

$(HANDOFF_C)/slice/mre_slice.spef: $(METAL_SLICE_VIEWS)/mre_slice.lef
	@mkdir -p $(@D)
	cp $(METAL_SLICE_VIEWS)/mre_slice.spef $@

$(HANDOFF_C)/slice/mre_slice_%.lib: $(METAL_SLICE_VIEWS)/mre_slice_%.lib
	$(handoff_copy)

$(HANDOFF_C)/top/mre_top.gds: $(METAL_TOP_OUT)/6_final.gds
	$(handoff_copy)

# The spare base's top abstract serves, since revision C keeps its top
$(HANDOFF_C)/top/mre_top.lef: $(HANDOFF_OUT)/spare/top/mre_top.lef
	$(handoff_copy)

$(HANDOFF_C)/top/mre_top_%.lib: $(HANDOFF_TIMING_INPUTS) $(METAL_SLICE_VIEWS)/mre_slice_%.lib
	$(call handoff_top_timing,$(METAL_SLICE_VIEWS)/mre_slice_$*.lib,rev_c)

$(HANDOFF_C)/constraints/%.sdc: constraints/%.sdc
	$(handoff_sdc)

$(HANDOFF_C)/metal/%: flow/metal/%
	$(handoff_copy)

$(HANDOFF_C)/metal/%: flow/eco/%
	$(handoff_copy)

$(HANDOFF_C)/metal/%: eco/rev_c/%
	$(handoff_copy)

$(HANDOFF_C)/metal/layers.txt: $(METAL_SLICE_OUT)/6_final.odb
	$(handoff_copy_layers)

define handoff_copy_layers
	@mkdir -p $(@D)
	cp $(METAL_SLICE_OUT)/6_metal_layers.txt $@
endef

$(HANDOFF_C)/MANIFEST: $(HANDOFF_C_FILES) flow/handoff.mk flow/metal.mk
	$(call handoff_manifest,$(HANDOFF_C_FILES),revision C (keep_ports by a metal-only change of the spare base's slice))

CLEAN_TARGETS += clean-metal
clean-metal:
	rm -rf $(METAL_OUT)
