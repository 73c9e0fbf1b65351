# Revision B: source-member pruning, as a patch on copied sources and an ECO on the routed slice

ECO_OUT := build/eco
ECO_SLICE_OUT := $(ECO_OUT)/slice
ECO_TOP_OUT := $(ECO_OUT)/top
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.sv))
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SLICE_RTL := $(patsubst rtl/%,$(ECO_OUT)/rtl/%,$(SLICE_RTL))

.PHONY: eco-sources synth-eco-slice eco-slice views-eco-slice gds-eco-top eco-count eco-count-bad eco-top-same eco-top-same-bad \
	e5-check e5-bad review-b-bad clean-eco

eco-sources: $(ECO_OUT)/stamps/sources
synth-eco-slice: $(ECO_SLICE_OUT)/1_synth.v

# Patched copy of the RTL, testbench and model
# A patch that does not apply in full stops the build; the testbench patch is
# applied only once it exists.
$(ECO_OUT)/stamps/sources: FORCE
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES))
	@if [ ! -f $(ECO_OUT)/sources.done ] || [ $@ -nt $(ECO_OUT)/sources.done ]; then \
		set -e; \
		rm -rf $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(ECO_OUT)/sources.done; \
		cp -r rtl tb model $(ECO_OUT)/; \
		for patch in $(ECO_PATCHES); do \
			echo "applying $$patch"; \
			patch -p1 -d $(ECO_OUT) --batch --forward --dry-run --quiet < $$patch; \
			patch -p1 -d $(ECO_OUT) --batch --forward --no-backup-if-mismatch < $$patch; \
		done; \
		touch $(ECO_OUT)/sources.done; \
	fi

# Synthesis of the patched slice, with the slice's own script and settings
$(ECO_SLICE_OUT)/stamps/synth: $(ECO_OUT)/stamps/sources FORCE
	$(call content_stamp,$(ECO_SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SYNTH_INPUTS),$(THREADS))

$(ECO_SLICE_OUT)/1_synth.v: $(ECO_SLICE_OUT)/stamps/synth
	@mkdir -p $(ECO_SLICE_OUT)/logs
	rm -rf $(ECO_SLICE_OUT)/1_synth.stages
	PLATFORM_DIR=$(PLATFORM_DIR) $(call synth,mre_slice,$(ECO_SLICE_OUT),$(SLICE_SDC),$(ECO_SLICE_RTL),rst,) \
		2>&1 | tee $(ECO_SLICE_OUT)/logs/1_synth.log
	touch $@

# ECO on revision A's routed slice
ECO_SLICE_START ?= $(SLICE_OUT)/6_final.odb
ECO_SLICE_SCRIPTS := $(addprefix flow/eco/,slice_eco.tcl eco_edit.tcl) flow/slice/settings.tcl \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl timing_report.tcl)

eco_slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(ECO_SLICE_OUT)) START_DB=$(abspath $(ECO_SLICE_START)) \
	SDC_FILE=$(abspath $(SLICE_SDC)) THREADS=$(THREADS)

eco-slice: $(ECO_SLICE_OUT)/6_final.gds

# The start database is hashed too, so that a rebuilt revision A reruns the ECO.
$(ECO_SLICE_OUT)/stamps/eco: $(ECO_SLICE_START) FORCE
	$(call content_stamp,$(ECO_SLICE_START) $(ECO_SLICE_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED),$(ECO_SLICE_START))

$(ECO_SLICE_OUT)/6_final.odb: $(ECO_SLICE_OUT)/stamps/eco
	@mkdir -p $(ECO_SLICE_OUT)/logs
	$(eco_slice_env) $(call pnr,flow/eco/slice_eco.tcl) 2>&1 | tee $(ECO_SLICE_OUT)/logs/6_eco.log
	# The ECO keeps revision A's outline, so the floorplan check reads its report.
	cp $(SLICE_OUT)/outline.rpt $(ECO_SLICE_OUT)/outline.rpt

$(ECO_SLICE_OUT)/6_final.def: $(ECO_SLICE_OUT)/6_final.odb
	@test -f $@

$(ECO_SLICE_OUT)/6_final.gds: $(ECO_SLICE_OUT)/6_final.def flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py mre_slice $< $@ $(PLATFORM_DIR) $(SLICE_LEFS) -- $(SLICE_GDS_LIBRARIES) \
		2>&1 | tee $(ECO_SLICE_OUT)/logs/6_gds.log

# Views of the ECO slice for the top, one session for each corner
ECO_SLICE_VIEWS := $(ECO_SLICE_OUT)/views
eco_views_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(ECO_SLICE_OUT)) SDC_FILE=$(abspath $(SLICE_SDC)) \
	MRE_VIEWS=1 VIEWS_DIR=$(abspath $(ECO_SLICE_VIEWS)) VIEW_SOURCE=6_final THREADS=2

views-eco-slice: $(addprefix $(ECO_SLICE_VIEWS)/mre_slice_,ss.lib tt.lib ff.lib)

$(ECO_SLICE_VIEWS)/mre_slice_ss.lib: $(ECO_SLICE_VIEWS)/mre_slice.lef
	@test -f $@

$(ECO_SLICE_VIEWS)/mre_slice.lef: $(ECO_SLICE_OUT)/6_final.odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(ECO_SLICE_VIEWS) $(ECO_SLICE_OUT)/logs
	$(eco_views_env) VIEW_CORNER=SS $(call pnr,flow/slice/views.tcl) > $(ECO_SLICE_OUT)/logs/views_ss.log 2>&1

$(ECO_SLICE_VIEWS)/mre_slice_tt.lib $(ECO_SLICE_VIEWS)/mre_slice_ff.lib: $(ECO_SLICE_VIEWS)/mre_slice_%.lib: $(ECO_SLICE_OUT)/6_final.odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(ECO_SLICE_VIEWS) $(ECO_SLICE_OUT)/logs
	$(eco_views_env) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call pnr,flow/slice/views.tcl) > $(ECO_SLICE_OUT)/logs/views_$*.log 2>&1

# Top of revision B: a copy of revision A's routed top, with the ECO slice merged in
# The copy lets sign-off compare revision B's top with the database it keeps.
ECO_TOP_DEF ?= $(TOP_OUT)/6_final.def

gds-eco-top: $(ECO_TOP_OUT)/6_final.gds

$(ECO_TOP_OUT)/stamps/def: $(ECO_TOP_DEF) FORCE
	$(call content_stamp,$(ECO_TOP_DEF),$(ECO_TOP_DEF))

$(ECO_TOP_OUT)/6_final.def: $(ECO_TOP_OUT)/stamps/def
	cp $(ECO_TOP_DEF) $@

$(ECO_TOP_OUT)/6_final.gds: $(ECO_TOP_OUT)/6_final.def $(ECO_SLICE_OUT)/6_final.gds $(ECO_SLICE_VIEWS)/mre_slice.lef flow/top/gds.py
	@mkdir -p $(ECO_TOP_OUT)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/top/gds.py -rd def_file=$< -rd out=$@ \
		-rd slice_lef=$(ECO_SLICE_VIEWS)/mre_slice.lef -rd slice_gds=$(ECO_SLICE_OUT)/6_final.gds 2>&1 | tee $(ECO_TOP_OUT)/logs/6_gds.log

# Cells that the ECO changed against its start, within the limit of 120
ECO_SLICE_START_DEF ?= $(ECO_SLICE_START:.odb=.def)

eco-count: $(ECO_SLICE_OUT)/6_final.def
	$(PYTHON_EXE) scripts/count_eco_cells.py $(ECO_SLICE_START_DEF) $< | tee $(ECO_SLICE_OUT)/6_eco_cells.rpt

# The count must fail on a damaged copy of the ECO's DEF
eco-count-bad: $(ECO_SLICE_OUT)/6_final.def tests/cases/eco_cells_moved.sed
	@mkdir -p $(ECO_OUT)/bad
	sed -f tests/cases/eco_cells_moved.sed $< > $(ECO_OUT)/bad/6_final.def
	@if $(PYTHON_EXE) scripts/count_eco_cells.py $(ECO_SLICE_START_DEF) $(ECO_OUT)/bad/6_final.def; then \
		echo "the count passed a damaged input"; exit 1; \
	else \
		echo "the count failed on its damaged input, as it should"; \
	fi

# Revision B's top keeps revision A's layout part by part: outline, rows,
# pins, cells and places, nets and wires, supplies. The sign-off's [frozen]
# table cannot compare a layout with an equal start, so this check stands in
# for its placement, pins and outline.
eco-top-same: $(ECO_TOP_OUT)/6_final.def
	$(PYTHON_EXE) scripts/check_same_layout.py $(ECO_TOP_DEF) $< | tee $(ECO_TOP_OUT)/6_same_layout.rpt

# The comparison must fail on a copy with one cell moved, and say so
eco-top-same-bad: $(ECO_TOP_OUT)/6_final.def tests/cases/top_eco_moved.sed
	@mkdir -p $(ECO_OUT)/bad
	sed -f tests/cases/top_eco_moved.sed $< > $(ECO_OUT)/bad/top_6_final.def
	@if $(PYTHON_EXE) scripts/check_same_layout.py $(ECO_TOP_DEF) $(ECO_OUT)/bad/top_6_final.def > $(ECO_OUT)/bad/top_same.log; then \
		cat $(ECO_OUT)/bad/top_same.log; echo "the comparison passed a damaged input"; exit 1; \
	fi
	grep '^FAIL' $(ECO_OUT)/bad/top_same.log
	@grep -q '^FAIL cells and their places differ' $(ECO_OUT)/bad/top_same.log \
		|| { echo "the comparison did not name the moved cell's part"; exit 1; }
	@echo "the comparison failed on its damaged input, as it should"

# Prune hold check (design review, case E5): revision B's bench with a check bound into every
# group FIFO. It runs outside the sign-off's bench, which may not reach inside the design.
PRUNE_HOLD_OUT := $(ECO_OUT)/prune_hold
PRUNE_HOLD_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
PRUNE_HOLD_BENCH := model/mre_model_pkg.sv tb/mre_tb_if.sv tb/mre_bench_pkg.sv tb/mre_prune_hold_check.sv tb/mre_tb.sv

# $(call prune_hold_run,SOURCES,FOLDER,TEST,SEED) runs one test on the patched copy in SOURCES
define prune_hold_run
	@mkdir -p $(2)
	@test -f $(PRUNE_HOLD_CELLS) || { echo "$(PRUNE_HOLD_CELLS) is missing"; exit 1; }
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(patsubst rtl/%,$(1)/rtl/%,$(TOP_RTL)) models/fakeram_256x64.v models/fakeram_256x128.v \
	      $(addprefix $(1)/,$(PRUNE_HOLD_BENCH)); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo $$file; \
	  done; \
	  echo "-v $(PRUNE_HOLD_CELLS)"; echo "+test=$(3)"; echo "+seed=$(4)"; } > $(2)/files.f
	status=0; $(call sim,$(2)/files.f,mre_tb,$(4)) > $(2)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(2)/sim.log
endef

prune_hold_passed = grep -qx 'simulator exit 0' $(1)/sim.log && grep -qx 'BENCH PASS' $(1)/sim.log \
	&& ! grep -q 'BENCH FAIL\|E5 prune hold' $(1)/sim.log

# The directed test, which fails unless copies wait across a change, and two tests of mixed traffic
e5-check: eco-sources
	rm -rf $(PRUNE_HOLD_OUT)
	$(call prune_hold_run,$(ECO_OUT),$(PRUNE_HOLD_OUT)/prune_hold,prune_hold,1)
	$(call prune_hold_run,$(ECO_OUT),$(PRUNE_HOLD_OUT)/prune_switch,prune_switch,2)
	$(call prune_hold_run,$(ECO_OUT),$(PRUNE_HOLD_OUT)/prune_slices,prune_slices,3)
	@failed=0; \
	for run in prune_hold prune_switch prune_slices; do \
		grep '^prune hold check:' $(PRUNE_HOLD_OUT)/$$run/sim.log || true; \
		if $(call prune_hold_passed,$(PRUNE_HOLD_OUT)/$$run); then \
			echo "PASS $$run"; \
		else \
			grep -m 5 'E5 prune hold\|BENCH FAIL\|error' $(PRUNE_HOLD_OUT)/$$run/sim.log || true; \
			echo "FAIL $$run (log in $(PRUNE_HOLD_OUT)/$$run/sim.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# The check must fail on RTL that judges pruning at the group FIFO exit, and say so
PRUNE_HOLD_BAD := $(ECO_OUT)/bad/prune_hold

e5-bad: eco-sources tests/cases/prune_at_fifo_exit.patch
	rm -rf $(PRUNE_HOLD_BAD) && mkdir -p $(PRUNE_HOLD_BAD)
	cp -r $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(PRUNE_HOLD_BAD)/
	patch -p1 -d $(PRUNE_HOLD_BAD) --batch --forward --no-backup-if-mismatch < tests/cases/prune_at_fifo_exit.patch
	$(call prune_hold_run,$(PRUNE_HOLD_BAD),$(PRUNE_HOLD_BAD)/run,prune_hold,1)
	@if $(call prune_hold_passed,$(PRUNE_HOLD_BAD)/run); then \
		echo "the bench passed RTL that prunes at the group FIFO exit"; exit 1; \
	fi
	grep -m 3 'E5 prune hold' $(PRUNE_HOLD_BAD)/run/sim.log || { echo "the bench failed, but not on the prune hold check"; exit 1; }
	@echo "the prune hold check failed on pruning at the group FIFO exit, as it should"

# Directed cases of the revision B review (test prune_review, which prune_hold also runs). Each case is
# a bad copy of the RTL, the part of the test that it is run with, and a line the log must hold.
REVIEW_B_BAD := $(ECO_OUT)/bad/review_b
REVIEW_B_CASES := prune_one_edge_late/edge/prune.edge: \
	prune_at_fifo_exit/held/held.copies:.descriptor \
	issue_without_room/held/held.copies:.fab_ready \
	prune_source_low_bits/sweep/not.the.next.expected.copy \
	fifo_skips_busy_lane/order/still.owes.group

review-b-bad: eco-sources $(foreach case,$(REVIEW_B_CASES),tests/cases/$(firstword $(subst /, ,$(case))).patch)
	rm -rf $(REVIEW_B_BAD) && mkdir -p $(REVIEW_B_BAD)
	@test -f $(PRUNE_HOLD_CELLS) || { echo "$(PRUNE_HOLD_CELLS) is missing"; exit 1; }
	@failed=0; \
	for case in $(REVIEW_B_CASES); do \
		name=$${case%%/*}; rest=$${case#*/}; part=$${rest%%/*}; pattern=$${rest#*/}; \
		folder=$(REVIEW_B_BAD)/$$name-$$part; \
		mkdir -p $$folder; \
		cp -r $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $$folder/; \
		patch -p1 -d $$folder --batch --forward --quiet --no-backup-if-mismatch < tests/cases/$$name.patch || exit 1; \
		{ echo "--timescale 1ns/1ps"; \
		  for file in $(TOP_RTL); do echo $$folder/$$file; done; \
		  echo models/fakeram_256x64.v; echo models/fakeram_256x128.v; \
		  for file in $(PRUNE_HOLD_BENCH); do echo $$folder/$$file; done; \
		  echo "-v $(PRUNE_HOLD_CELLS)"; echo "+test=prune_review"; echo "+part=$$part"; echo "+seed=1"; } > $$folder/files.f; \
		status=0; $(call sim,$$folder/files.f,mre_tb,1) > $$folder/sim.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $$folder/sim.log; \
		if $(call prune_hold_passed,$$folder); then \
			echo "FAIL $$name: part $$part passed the bad RTL"; failed=1; \
		elif grep -m 1 "$$pattern" $$folder/sim.log; then \
			echo "PASS $$name: part $$part failed on the bad RTL, as it should"; \
		else \
			echo "FAIL $$name: part $$part failed, but not with $$pattern (log in $$folder/sim.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

CLEAN_TARGETS += clean-eco
clean-eco:
	rm -rf $(ECO_OUT)
