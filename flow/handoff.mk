# Hand-off views of both revisions for chip integration

HANDOFF_OUT := build/handoff
HANDOFF_A ?= $(HANDOFF_OUT)/rev_a
HANDOFF_B := $(HANDOFF_OUT)/rev_b
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_A_TITLE ?= revision A (frozen design)
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS ?= 4

# Each mode's SDC and the ports SDC that both modes of a level source
HANDOFF_SDC := $(foreach level,slice top,$(foreach part,func shift ports,constraints/mre_$(level)_$(part).sdc)) \
	constraints/mre_slice_budgets.sdc
HANDOFF_ECO := $(sort $(wildcard flow/eco/*.tcl eco/*.patch))

handoff_views = $(foreach level,slice top,$(addprefix $(1)/$(level)/mre_$(level),.gds .v .lef .spef $(HANDOFF_CORNERS:%=_%.lib)))
handoff_constraints = $(addprefix $(1)/constraints/,README $(notdir $(HANDOFF_SDC)))
HANDOFF_A_FILES := $(call handoff_views,$(HANDOFF_A)) $(call handoff_constraints,$(HANDOFF_A))
HANDOFF_B_FILES := $(call handoff_views,$(HANDOFF_B)) $(call handoff_constraints,$(HANDOFF_B)) \
	$(addprefix $(HANDOFF_B)/eco/,$(notdir $(HANDOFF_ECO)))

.PHONY: handoff handoff-rev-a clean-handoff
handoff: $(HANDOFF_A)/MANIFEST $(HANDOFF_B)/MANIFEST
handoff-rev-a: $(HANDOFF_A)/MANIFEST

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# Revision A: the frozen slice and top
$(HANDOFF_A)/slice/mre_slice.gds: $(SLICE_OUT)/6_final.gds
	$(handoff_copy)

$(HANDOFF_A)/slice/mre_slice.v: $(SLICE_OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(SLICE_OUT)/6_final.v $@

$(HANDOFF_A)/slice/mre_slice.lef: $(SLICE_VIEWS)/mre_slice.lef
	$(handoff_copy)

# The slice's parasitics are written with its abstract, in the slow corner's session
$(HANDOFF_A)/slice/mre_slice.spef: $(SLICE_VIEWS)/mre_slice.lef
	@mkdir -p $(@D)
	cp $(SLICE_VIEWS)/mre_slice.spef $@

$(HANDOFF_A)/slice/mre_slice_%.lib: $(SLICE_VIEWS)/mre_slice_%.lib
	$(handoff_copy)

$(HANDOFF_A)/top/mre_top.gds: $(TOP_OUT)/6_final.gds
	$(handoff_copy)

# Revision B: the slice after the ECO, inside revision A's routed top
$(HANDOFF_B)/slice/mre_slice.gds: $(ECO_SLICE_OUT)/6_final.gds
	$(handoff_copy)

$(HANDOFF_B)/slice/mre_slice.v: $(ECO_SLICE_OUT)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO_SLICE_OUT)/6_final.v $@

$(HANDOFF_B)/slice/mre_slice.lef: $(ECO_SLICE_VIEWS)/mre_slice.lef
	$(handoff_copy)

$(HANDOFF_B)/slice/mre_slice.spef: $(ECO_SLICE_VIEWS)/mre_slice.lef
	@mkdir -p $(@D)
	cp $(ECO_SLICE_VIEWS)/mre_slice.spef $@

$(HANDOFF_B)/slice/mre_slice_%.lib: $(ECO_SLICE_VIEWS)/mre_slice_%.lib
	$(handoff_copy)

$(HANDOFF_B)/top/mre_top.gds: $(ECO_TOP_OUT)/6_final.gds
	$(handoff_copy)

$(HANDOFF_B)/eco/%: flow/eco/%
	$(handoff_copy)

$(HANDOFF_B)/eco/%: eco/%
	$(handoff_copy)

# Top netlist and parasitics, the same in both revisions
$(HANDOFF_OUT)/%/top/mre_top.v: $(TOP_OUT)/6_final.def
	@mkdir -p $(@D)
	cp $(TOP_OUT)/6_final.v $@

$(HANDOFF_OUT)/%/top/mre_top.spef: $(TOP_OUT)/6_final.def
	@mkdir -p $(@D)
	cp $(TOP_OUT)/6_final.spef $@

# Constraints of both levels and modes
$(HANDOFF_OUT)/%/constraints/README: flow/handoff/constraints.rst
	$(handoff_copy)

# The hand-off's constraints hold the grade's core period itself.
define handoff_sdc
	@mkdir -p $(@D)
	sed 's/^set core_period \$$::env(MRE_PERIOD)$$/set core_period $(MRE_PERIOD)/' $< > $@
	! grep -q 'MRE_PERIOD' $@
endef

$(HANDOFF_A)/constraints/%.sdc: constraints/%.sdc
	$(handoff_sdc)

$(HANDOFF_B)/constraints/%.sdc: constraints/%.sdc
	$(handoff_sdc)

# Top abstract
# Revision B keeps revision A's routed top and the slice's pins and outline,
# so both revisions share one abstract.
HANDOFF_TOP_DB := $(TOP_OUT)/6_final.odb
handoff_top_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) TOP_DB=$(abspath $(HANDOFF_TOP_DB)) \
	TOP_SPEF=$(abspath $(TOP_OUT)/6_final.spef) SDC_FILE=$(abspath $(HANDOFF_WORK)/mre_top_func.sdc)

$(HANDOFF_A)/top/mre_top.lef: $(TOP_OUT)/6_final.def $(HANDOFF_TOP_DB) flow/handoff/top_abstract.tcl flow/top/settings.tcl flow/common/checks.tcl
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_top_env) ABSTRACT_FILE=$(abspath $@) $(call pnr,flow/handoff/top_abstract.tcl) > $(HANDOFF_OUT)/logs/top_abstract.log 2>&1

$(HANDOFF_B)/top/mre_top.lef: $(HANDOFF_A)/top/mre_top.lef
	$(handoff_copy)

# Top timing models, one session for each corner, on the slice's model of that corner
# The timing model would count the ports' driving cell into every arc, so it
# reads a copy of the functional constraints without it.
$(HANDOFF_WORK)/mre_top_func.sdc: constraints/mre_top_func.sdc
	$(handoff_copy)

$(HANDOFF_WORK)/mre_top_ports.sdc: constraints/mre_top_ports.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

HANDOFF_TIMING_INPUTS := $(TOP_OUT)/6_final.def $(HANDOFF_TOP_DB) $(TOP_OUT)/6_final.spef \
	$(HANDOFF_WORK)/mre_top_func.sdc $(HANDOFF_WORK)/mre_top_ports.sdc \
	flow/handoff/top_timing.tcl flow/common/corners.tcl flow/common/checks.tcl

define handoff_top_timing
	@mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_top_env) VIEW_CORNER=$* VIEW_FILE=$(abspath $@) SLICE_CORNER_LIB=$(abspath $(1)) \
		$(call pnr,flow/handoff/top_timing.tcl) > $(HANDOFF_OUT)/logs/$(2)_top_$*.log 2>&1
endef

$(HANDOFF_A)/top/mre_top_%.lib: $(HANDOFF_TIMING_INPUTS) $(SLICE_VIEWS)/mre_slice_%.lib
	$(call handoff_top_timing,$(SLICE_VIEWS)/mre_slice_$*.lib,rev_a)

$(HANDOFF_B)/top/mre_top_%.lib: $(HANDOFF_TIMING_INPUTS) $(ECO_SLICE_VIEWS)/mre_slice_%.lib
	$(call handoff_top_timing,$(ECO_SLICE_VIEWS)/mre_slice_$*.lib,rev_b)

# Manifest of each revision: file, sha256 and what the file holds, with each
# timing model's conditions read from the model itself
define handoff_manifest
	@{ echo "# Mosbach-MRE hand-off, $(2)"; \
	echo "# Written by make handoff (flow/handoff.mk): sha256, file, view"; \
	cd $(@D); \
	corner() { \
		echo "corner $$(basename $$1 .lib | sed 's/.*_//' | tr a-z A-Z)" \
			"($$(awk -F'[ :;]+' '/^ *nom_voltage/ {v = $$3} /^ *nom_temperature/ {t = $$3} END {printf "%s V, %s C", v, t}' $$1))"; \
	}; \
	for file in $(patsubst $(@D)/%,%,$(1)); do \
		case $$file in \
			slice/*.gds) view="slice layout, with the memories as empty cells (the kit has no layout for them)" ;; \
			top/*.gds) view="top layout with this revision's slice layout merged in" ;; \
			slice/*.v) view="slice netlist after routing, without supply pins" ;; \
			top/*.v) view="top netlist after routing, slices as mre_slice instances, without supply pins" ;; \
			slice/*.lef) view="slice LEF abstract" ;; \
			top/*.lef) view="top LEF abstract, M7 open in the reserved bands" ;; \
			slice/*.lib) view="slice timing model, $$(corner $$file), flow constraints (clk $(MRE_PERIOD) ps, scan_en free)" ;; \
			top/*.lib) view="top timing model, $$(corner $$file), mode func, on the slice model of that corner" ;; \
			*.spef) view="extracted parasitics, one rule set for every corner" ;; \
			*_func.sdc) view="mode func" ;; \
			*_shift.sdc) view="mode shift" ;; \
			*_ports.sdc) view="boundary and port budgets, sourced by func and shift" ;; \
			*_budgets.sdc) view="slice partition budgets of the grade's period, sourced by func and shift" ;; \
			constraints/README) view="what the constraints need" ;; \
			eco/*.tcl) view="ECO script on revision A's routed slice" ;; \
			eco/rtl.patch) view="RTL change of revision B" ;; \
			eco/tb.patch) view="testbench change of revision B" ;; \
			metal/*.tcl|metal/*.py) view="metal-only change of revision C on the spare base's routed slice" ;; \
			metal/rtl.patch) view="RTL change of revision C, on revision B's RTL" ;; \
			metal/tb.patch) view="model and testbench change of revision C, on revision B's" ;; \
			metal/layers.txt) view="layers that revision C changes, and those it keeps" ;; \
			*) echo "no view for $$file" >&2; exit 1 ;; \
		esac; \
		echo "$$(sha256sum $$file | cut -d' ' -f1)  $$file  $$view"; \
	done; } > $@.tmp
	mv $@.tmp $@
endef

$(HANDOFF_A)/MANIFEST: $(HANDOFF_A_FILES) flow/handoff.mk
	$(call handoff_manifest,$(HANDOFF_A_FILES),$(HANDOFF_A_TITLE))

$(HANDOFF_B)/MANIFEST: $(HANDOFF_B_FILES) flow/handoff.mk
	$(call handoff_manifest,$(HANDOFF_B_FILES),revision B (source-member pruning by ECO on the routed slice))

CLEAN_TARGETS += clean-handoff
clean-handoff:
	rm -rf $(HANDOFF_OUT)
