# Project checks of the layouts and netlists, beside sign-off
#   make -f scripts/checks.mk check-NAME LEVEL=slice|top
# Each check-NAME-bad target runs the check on its damaged input from
# tests/cases and passes only when the check fails there.

LEVEL ?= slice
PYTHON ?= python3
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ifndef sim
include tools/tools.mk
endif

# Keeps byte code out of scripts/
export PYTHONDONTWRITEBYTECODE := 1

CHECKS_OUT := build/checks
# Core period of the grade in ps, for the constraints
MRE_PERIOD ?= 1000
export MRE_PERIOD
CASES := tests/cases
CHECK_SCRIPTS := scripts
# RTL of the four-state reset check: revision B checks its patched copy
RESET_RTL ?= rtl

# Newest layout of each level: the final one once it exists, else the placed one
SLICE_OUT ?= build/slice
TOP_OUT ?= build/top
stage_of = $(if $(wildcard $(1)/6_final.def),6_final,3_place)
SLICE_STAGE = $(call stage_of,$(SLICE_OUT))
TOP_STAGE = $(call stage_of,$(TOP_OUT))
SLICE_DEF = $(SLICE_OUT)/$(SLICE_STAGE).def
TOP_DEF = $(TOP_OUT)/$(TOP_STAGE).def
SLICE_NETLIST = $(SLICE_OUT)/$(SLICE_STAGE).v
TOP_NETLIST = $(TOP_OUT)/$(TOP_STAGE).v
SLICE_SPEF = $(SLICE_OUT)/views/mre_slice.spef
TOP_SPEF = $(TOP_OUT)/6_final.spef
SLICE_VIEW_LEF ?= $(or $(TOP_SLICE_LEF),$(SLICE_OUT)/views/mre_slice.lef)
LEVEL_DEF = $(if $(filter top,$(LEVEL)),$(TOP_DEF),$(SLICE_DEF))
LEVEL_ODB = $(LEVEL_DEF:.def=.odb)

# Parasitics for timing: spef once both levels are extracted, slice while only
# the slice is, else none (ideal wires)
PARASITICS ?= $(if $(wildcard $(SLICE_SPEF)),$(if $(wildcard $(TOP_SPEF)),spef,slice),none)

# Runs a check that must fail: $(call must_fail,COMMAND)
define must_fail
	@if $(1); then echo "the check passed a damaged input"; exit 1; else echo "the check failed on its damaged input, as it should"; fi
endef

.PHONY: ci-checks checks checks-bad check-floorplan check-floorplan-bad check-spares-bad check-scan check-scan-bad check-reset check-reset-bad \
	check-slvt check-slvt-bad check-timing check-timing-bad check-clock-slew check-clock-slew-bad \
	check-ir-split check-ir-split-bad check-clock-gating check-clock-gating-bad check-clock-gating-memory-bad \
	check-floorplan-lanes-bad check-scan-macro-clocks-bad

# In CI, the floorplan and scan targets of both levels on their placed layouts
ci-checks:
	$(MAKE) -s -f scripts/checks.mk check-floorplan LEVEL=slice SLICE_STAGE=3_place TOP_STAGE=3_place
	$(MAKE) -s -f scripts/checks.mk check-floorplan LEVEL=top SLICE_STAGE=3_place TOP_STAGE=3_place

checks: check-floorplan check-scan check-reset check-slvt check-timing check-clock-slew check-ir-split check-clock-gating
checks-bad: check-floorplan-bad check-scan-bad check-reset-bad check-slvt-bad check-timing-bad check-clock-slew-bad check-ir-split-bad \
	check-clock-gating-bad

# Floorplan and scan targets
# Spare groups that a layout must hold (the spare base and its changes), and
# how many spare cells a change may have used
SPARE_GROUPS_SLICE ?=
SPARE_GROUPS_TOP ?=
SPARE_MAX_USED ?= 0
SPARE_GROUPS = $(if $(filter top,$(LEVEL)),$(SPARE_GROUPS_TOP),$(SPARE_GROUPS_SLICE))
# Copy lanes that the layout must have; empty takes them from the layout
COPY_LANES ?=

floorplan_args = --level $(LEVEL) --settings $(2) --platform $(PLATFORM_DIR) --def $(1) \
	$(if $(SPARE_GROUPS),--spare-groups $(SPARE_GROUPS) --spare-max-used $(SPARE_MAX_USED)) \
	$(if $(COPY_LANES),--lanes $(COPY_LANES)) $(if $(filter top,$(LEVEL)),--lef $(SLICE_VIEW_LEF))

check-floorplan:
	PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py $(call floorplan_args,$(LEVEL_DEF),flow/$(LEVEL)/settings.tcl)

# A layout with one spare group taken out must fail the spare targets
check-spares-bad:
	@test -n "$(SPARE_GROUPS)" || { echo "check-spares-bad needs SPARE_GROUPS_SLICE or SPARE_GROUPS_TOP"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/bad/spares_$(LEVEL)
	sed -f $(CASES)/spares_removed.sed $(LEVEL_DEF) > $(CHECKS_OUT)/bad/spares_$(LEVEL)/layout.def
	@if PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py \
		$(call floorplan_args,$(CHECKS_OUT)/bad/spares_$(LEVEL)/layout.def,flow/$(LEVEL)/settings.tcl) \
		> $(CHECKS_OUT)/bad/spares_$(LEVEL)/check.log; then \
		cat $(CHECKS_OUT)/bad/spares_$(LEVEL)/check.log; echo "the check passed a layout with a spare group removed"; exit 1; \
	fi
	grep 'FAIL.*spare group' $(CHECKS_OUT)/bad/spares_$(LEVEL)/check.log
	@echo "the check failed on a layout with a spare group removed, as it should"

check-floorplan-bad:
	@mkdir -p $(CHECKS_OUT)/bad/floorplan_$(LEVEL)
	cp $(dir $(LEVEL_DEF))outline.rpt $(CHECKS_OUT)/bad/floorplan_$(LEVEL)/
	sed -f $(CASES)/floorplan_$(LEVEL).sed $(LEVEL_DEF) > $(CHECKS_OUT)/bad/floorplan_$(LEVEL)/layout.def
	sed -f $(CASES)/settings_layers.sed flow/$(LEVEL)/settings.tcl > $(CHECKS_OUT)/bad/floorplan_$(LEVEL)/settings.tcl
	$(call must_fail,PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py \
		$(call floorplan_args,$(CHECKS_OUT)/bad/floorplan_$(LEVEL)/layout.def,$(CHECKS_OUT)/bad/floorplan_$(LEVEL)/settings.tcl))

# The case moves a lane 1 copy pin into lane 0's part of the south edge, and the
# failure must name that pin, because the layout itself may fail elsewhere. At
# the top it stays in front of its slice, so only the lane spans of the column
# floorplan catch it.
check-floorplan-lanes-bad:
	@mkdir -p $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)
	cp $(dir $(LEVEL_DEF))outline.rpt $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/
	sed -f $(CASES)/floorplan_lane_pin_$(LEVEL).sed $(LEVEL_DEF) > $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/layout.def
	@if PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py \
		$(call floorplan_args,$(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/layout.def,flow/$(LEVEL)/settings.tcl) \
		> $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/check.log; then \
		cat $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/check.log; echo "the check passed a copy pin outside its lane"; exit 1; \
	fi
	grep "^FAIL floorplan $(LEVEL): copy pin cpy_valid\[1\] .* lane 1's" $(CHECKS_OUT)/bad/floorplan_lanes_$(LEVEL)/check.log
	@echo "the check failed on a copy pin outside its lane, as it should"

# Scan shift through every chain
# MACRO_CLOCKS_IN_SHIFT bounds the edges at the level's SRAM clock pins while
# the chains shift. Empty reports them only, since the released revisions
# clock their memories in shift.
MACRO_CLOCKS_IN_SHIFT ?=
scan_defs = --slice-def $(1) --slice-netlist $(2) $(if $(filter top,$(LEVEL)),--top-def $(TOP_DEF) --top-netlist $(TOP_NETLIST) --slice-lef $(SLICE_VIEW_LEF))
scan_judge = $(PYTHON) $(CHECK_SCRIPTS)/check_scan.py judge --level $(LEVEL) --log $(1) \
	$(if $(MACRO_CLOCKS_IN_SHIFT),--macro-clock-edges $(MACRO_CLOCKS_IN_SHIFT))

define scan_run
	PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_scan.py prepare --level $(LEVEL) --out $(1) \
		--platform $(PLATFORM_DIR) $(call scan_defs,$(SLICE_DEF),$(2))
	status=0; $(call sim,$(1)/files.f,scan_tb,1) > $(1)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(1)/sim.log
endef

check-scan:
	@mkdir -p $(CHECKS_OUT)/scan_$(LEVEL)
	$(call scan_run,$(CHECKS_OUT)/scan_$(LEVEL),$(SLICE_NETLIST))
	$(call scan_judge,$(CHECKS_OUT)/scan_$(LEVEL)/sim.log)

check-scan-bad:
	@mkdir -p $(CHECKS_OUT)/bad/scan_$(LEVEL)
	sed -f $(CASES)/scan_netlist.sed $(SLICE_NETLIST) > $(CHECKS_OUT)/bad/scan_slice.v
	$(call scan_run,$(CHECKS_OUT)/bad/scan_$(LEVEL),$(CHECKS_OUT)/bad/scan_slice.v)
	$(call must_fail,$(call scan_judge,$(CHECKS_OUT)/bad/scan_$(LEVEL)/sim.log))

# The bound on SRAM clock edges in shift must fail on revision D's routed
# slice, whose memory gates follow the shifting flops, and on a copy of the
# level's slice netlist with every memory gate forced open. Each failure must
# name the edges.
MACRO_CLOCKS_BAD_OUT ?= build/power/slice
macro_clocks_bad = $(CHECKS_OUT)/bad/scan_macro_clocks

# $(call macro_clocks_bad_run,FOLDER,DEF,NETLIST)
define macro_clocks_bad_run
	@mkdir -p $(1)
	PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_scan.py prepare --level slice --out $(1) \
		--platform $(PLATFORM_DIR) --slice-def $(2) --slice-netlist $(3)
	status=0; $(call sim,$(1)/files.f,scan_tb,1) > $(1)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(1)/sim.log
	@if $(PYTHON) $(CHECK_SCRIPTS)/check_scan.py judge --level slice --log $(1)/sim.log \
		--macro-clock-edges $(or $(MACRO_CLOCKS_IN_SHIFT),0) > $(1)/judge.log; then \
		cat $(1)/judge.log; echo "the check passed SRAM clocks that toggle in shift"; exit 1; \
	fi
	cat $(1)/judge.log
	@grep -q '^FAIL scan slice: SRAM clock pins toggle [1-9][0-9]* times' $(1)/judge.log \
		|| { echo "the check did not fail on the SRAM clock edges"; exit 1; }
endef

check-scan-macro-clocks-bad:
	$(call macro_clocks_bad_run,$(macro_clocks_bad)/rev_d,$(MACRO_CLOCKS_BAD_OUT)/6_final.def,$(MACRO_CLOCKS_BAD_OUT)/6_final.v)
	@echo "the check failed on revision D's SRAM clocks in shift, as it should"
	@mkdir -p $(macro_clocks_bad)/gates_open
	sed -f $(CASES)/scan_memory_gates_open.sed $(SLICE_NETLIST) > $(macro_clocks_bad)/gates_open/slice.v
	@test $$(grep -c "\.SE(1'b1)" $(macro_clocks_bad)/gates_open/slice.v) -gt $$(grep -c "\.SE(1'b1)" $(SLICE_NETLIST)) \
		|| { echo "the case found no memory clock gate to open"; exit 1; }
	$(call macro_clocks_bad_run,$(macro_clocks_bad)/gates_open,$(SLICE_DEF),$(macro_clocks_bad)/gates_open/slice.v)
	@echo "the check failed on memory clock gates held open in shift, as it should"

# Four-state reset of the RTL
define reset_run
	$(PYTHON) $(CHECK_SCRIPTS)/check_reset.py prepare --level $(LEVEL) --out $(1) --rtl $(2) --platform $(PLATFORM_DIR)
	status=0; $(call sim,$(1)/files.f,reset_tb,1) > $(1)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(1)/sim.log
endef

check-reset:
	$(call reset_run,$(CHECKS_OUT)/reset_$(LEVEL),$(RESET_RTL))
	$(PYTHON) $(CHECK_SCRIPTS)/check_reset.py judge --level $(LEVEL) --log $(CHECKS_OUT)/reset_$(LEVEL)/sim.log

check-reset-bad:
	rm -rf $(CHECKS_OUT)/bad/reset_$(LEVEL) && mkdir -p $(CHECKS_OUT)/bad/reset_$(LEVEL)
	cp -r $(RESET_RTL) $(CHECKS_OUT)/bad/reset_$(LEVEL)/rtl
	find $(CHECKS_OUT)/bad/reset_$(LEVEL)/rtl -name '*.sv' -exec sed -i -f $(CASES)/reset_$(LEVEL).sed {} +
	$(call reset_run,$(CHECKS_OUT)/bad/reset_$(LEVEL),$(CHECKS_OUT)/bad/reset_$(LEVEL)/rtl)
	$(call must_fail,$(PYTHON) $(CHECK_SCRIPTS)/check_reset.py judge --level $(LEVEL) --log $(CHECKS_OUT)/bad/reset_$(LEVEL)/sim.log)

# SLVT share, per level and flat
check-slvt:
	PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --slice $(SLICE_DEF) $(if $(filter top,$(LEVEL)),--top $(TOP_DEF))

check-slvt-bad:
	$(call must_fail,PYTHONPATH=$(CHECK_SCRIPTS) $(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py --slice $(SLICE_DEF) --top $(CASES)/slvt_over.def)

# Flat timing of the block, both modes
# The layout tool joins each slice's side of a boundary net to the top's side,
# which the open timer leaves unjoined, so the layout tool times the hierarchy.
timing_env = PLATFORM_DIR=$(PLATFORM_DIR) TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(1) \
	PARASITICS=$(PARASITICS) TOP_SPEF=$(TOP_SPEF) SLICE_SPEF=$(SLICE_SPEF)
timing_run = $(call pnr,$(CHECK_SCRIPTS)/check_timing.tcl)

check-timing:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for mode in func shift; do \
		$(call timing_env,$(SLICE_NETLIST)) MODE=$$mode REPORT_DIR=$(CHECKS_OUT)/timing_reports $(timing_run) \
			> $(CHECKS_OUT)/timing_$$mode.log 2>&1 || status=1; \
		grep -h '^parasitics\|^constraints\|^[a-z]* [a-z]* \(setup\|hold\):\|^budgets\|^PASS\|^Error' $(CHECKS_OUT)/timing_$$mode.log || true; \
		grep -v 'share is' $(CHECKS_OUT)/timing_$$mode.log | grep '^FAIL' || true; \
		grep 'share is' $(CHECKS_OUT)/timing_$$mode.log | head -n 20 || true; \
		echo "$$(grep -c 'share is' $(CHECKS_OUT)/timing_$$mode.log || true) budget failures"; \
	done; exit $$status

# Each part of the check must fail on its own case, and each failure must name
# what the case damaged, because the real layout may fail as well.
# The slack case bounds the copy valid outputs far below their path delay.
# The budget case weakens every buffer of the top, which slows the spine into
# every slice and leaves the slices' own clock trees as they are.
check-timing-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call must_fail,$(call timing_env,$(SLICE_NETLIST)) MODE=func TIMING_CASE_SDC=$(CASES)/timing_slack.sdc \
		$(timing_run) > $(CHECKS_OUT)/bad/timing_slack.log 2>&1)
	grep '^FAIL\|^func' $(CHECKS_OUT)/bad/timing_slack.log | grep -v 'share is'
	@grep -q '^FAIL timing func: setup slack .* at cpy_valid\[' $(CHECKS_OUT)/bad/timing_slack.log \
		|| { echo "the slack part did not fail at the bounded copy outputs"; exit 1; }
	sed -f $(CASES)/timing_netlist.sed $(TOP_NETLIST) > $(CHECKS_OUT)/bad/timing_top.v
	$(call must_fail,$(call timing_env,$(SLICE_NETLIST)) TOP_NETLIST=$(CHECKS_OUT)/bad/timing_top.v MODE=func \
		$(timing_run) > $(CHECKS_OUT)/bad/timing_budget.log 2>&1)
	grep '^budgets' $(CHECKS_OUT)/bad/timing_budget.log
	grep -c "top's share is" $(CHECKS_OUT)/bad/timing_budget.log | sed 's/$$/ budget failures/'
	@for index in 0 1 2 3 4 5 6 7; do \
		grep -q "^FAIL timing func: u_slice_$$index/.* the top's share is" $(CHECKS_OUT)/bad/timing_budget.log \
			|| { echo "the budget part did not fail at u_slice_$$index"; exit 1; }; \
	done

# Clock slew on the final layout, every mode and corner
# The layout database is the flow's own, so the flow's layout tool reads it.
# The wires' parasitics are those that the level's whole sign-off run extracted
# for the corner (parasitics/SS.spef and so on beside its report). The flow's
# own extraction gives the vias no resistance and read up to 9.9 ps less slew
# there (revision A's top: 58.6 against 61.0 ps at clk_trunk_root/A at SS; the
# 1.1 GHz grade's: 51.5 against 61.4 ps at clkbuf_1_0_0__1129_/A). A missing
# file fails the run.
SLICE_SIGNOFF_DIR ?= $(dir $(IR_SLICE_REPORT))
TOP_SIGNOFF_DIR ?= $(dir $(IR_TOP_REPORT))
LEVEL_PARASITICS = $(if $(filter top,$(LEVEL)),$(TOP_SIGNOFF_DIR),$(SLICE_SIGNOFF_DIR))parasitics
clock_slew_env = PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(LEVEL) ODB=$(LEVEL_ODB) SLICE_LIB_DIR=$(dir $(SLICE_VIEW_LEF))

define clock_slew_run
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
		spef=$(LEVEL_PARASITICS)/$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac).spef; \
		$(clock_slew_env) MODE=$$mode CORNER=$$corner SPEF=$$spef $(2) $(call pnr,$(CHECK_SCRIPTS)/check_clock_slew.tcl) \
			> $(1)_$${mode}_$${corner}.log 2>&1 || status=1; \
		grep -h '^FAIL\|^PASS\|tree pins\|^parasitics\|^Error' $(1)_$${mode}_$${corner}.log; \
	done; done; exit $$status
endef

check-clock-slew:
	@mkdir -p $(CHECKS_OUT)
	$(call clock_slew_run,$(CHECKS_OUT)/clock_slew_$(LEVEL),)

# The first case sets a limit of 5 ps, which no built tree meets, so every run
# must fail against it and not only against the mode's own limit. The second
# drops the limit from a copy of the constraints, which must fail as well. The
# third names parasitics that are not there, which must fail and not fall back
# on an extraction of the flow's own.
check-clock-slew-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	$(call must_fail,$(MAKE) -s -f scripts/checks.mk bad-clock-slew-run LEVEL=$(LEVEL))
	@test $$(grep -l 'over 5.0 ps' $(CHECKS_OUT)/bad/clock_slew_$(LEVEL)_*.log | wc -l) -eq 6 \
		|| { echo "some run did not fail against the case limit"; exit 1; }
	rm -rf $(CHECKS_OUT)/bad/clock_slew_constraints && mkdir -p $(CHECKS_OUT)/bad/clock_slew_constraints
	for file in constraints/*.sdc; do sed -f $(CASES)/clock_slew_unset.sed $$file > $(CHECKS_OUT)/bad/clock_slew_constraints/$$(basename $$file); done
	$(call must_fail,$(clock_slew_env) MODE=func CORNER=typical SPEF=$(LEVEL_PARASITICS)/TT.spef CONSTRAINTS_DIR=$(CHECKS_OUT)/bad/clock_slew_constraints \
		$(call pnr,$(CHECK_SCRIPTS)/check_clock_slew.tcl) > $(CHECKS_OUT)/bad/clock_slew_unset.log 2>&1)
	grep '^FAIL' $(CHECKS_OUT)/bad/clock_slew_unset.log
	@grep -q 'set no clock-path transition limit' $(CHECKS_OUT)/bad/clock_slew_unset.log \
		|| { echo "the check did not fail for the missing limit"; exit 1; }
	$(call must_fail,$(clock_slew_env) MODE=func CORNER=typical SPEF=$(CHECKS_OUT)/bad/no_such_run/TT.spef \
		$(call pnr,$(CHECK_SCRIPTS)/check_clock_slew.tcl) > $(CHECKS_OUT)/bad/clock_slew_no_spef.log 2>&1)
	grep '^FAIL' $(CHECKS_OUT)/bad/clock_slew_no_spef.log
	@grep -q 'parasitics .* are missing' $(CHECKS_OUT)/bad/clock_slew_no_spef.log \
		|| { echo "the check did not fail for the missing parasitics"; exit 1; }

.PHONY: bad-clock-slew-run
bad-clock-slew-run:
	$(call clock_slew_run,$(CHECKS_OUT)/bad/clock_slew_$(LEVEL),CLOCK_SLEW_SDC=$(CASES)/clock_slew_limit.sdc)

# IR drop of the two levels, from their whole sign-off reports
IR_SLICE_REPORT ?= build/signoff/mre_slice/report.json
IR_TOP_REPORT ?= build/signoff/mre_top/report.json

check-ir-split:
	$(PYTHON) $(CHECK_SCRIPTS)/check_ir_split.py --slice $(IR_SLICE_REPORT) --top $(IR_TOP_REPORT)

check-ir-split-bad:
	$(call must_fail,$(PYTHON) $(CHECK_SCRIPTS)/check_ir_split.py --slice $(CASES)/ir_split_slice_over.json --top $(CASES)/ir_split_top_ok.json)

# Clock gating, traced from the clock ports of the routed layout
# At the top the slice's layout gives the whole block's share, which the limit
# then applies to. GATED_MEMORIES=1 fails on any SRAM clock pin outside a gate,
# and GATED_BANKS=1 on any flop of a bank of four or more with a load enable on
# an ungated branch (revision D's goals, of the block at the top). The released
# layouts meet neither, so both are off unless set.
# MEMORY_PINS_SLICE and MEMORY_PINS_TOP, where set, are the SRAM clock pins that
# the slice and the block must hold.
MIN_GATED_PERCENT ?= 0
GATED_MEMORIES ?= 0
GATED_BANKS ?= 0
MEMORY_PINS_SLICE ?=
MEMORY_PINS_TOP ?=
MEMORY_PINS = $(if $(filter top,$(LEVEL)),$(MEMORY_PINS_TOP),$(MEMORY_PINS_SLICE))
clock_gating_run = $(PYTHON) $(CHECK_SCRIPTS)/check_clock_gating.py --level $(LEVEL) --def $(1) \
	$(if $(filter top,$(LEVEL)),--slice $(or $(3),$(SLICE_DEF))) --min-gated-percent $(MIN_GATED_PERCENT) \
	$(if $(filter 1,$(GATED_MEMORIES)),--gated-memories) $(if $(filter 1,$(GATED_BANKS)),--gated-banks) \
	$(if $(MEMORY_PINS),--memory-pins $(MEMORY_PINS)) --report $(2)

check-clock-gating:
	@mkdir -p $(CHECKS_OUT)
	$(call clock_gating_run,$(LEVEL_DEF),$(CHECKS_OUT)/clock_gating_$(LEVEL).rpt)

# The case unclocks one flop, and the failure must say so, because a real layout
# could fail on its share as well. A placed layout has no tree yet, so its case
# takes the flop from a clock gate's output.
check-clock-gating-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	sed -f $(CASES)/clock_gating_unclocked$(if $(filter %3_place.def,$(LEVEL_DEF)),_placed).sed $(LEVEL_DEF) \
		> $(CHECKS_OUT)/bad/clock_gating_$(LEVEL).def
	$(call must_fail,$(call clock_gating_run,$(CHECKS_OUT)/bad/clock_gating_$(LEVEL).def,$(CHECKS_OUT)/bad/clock_gating_$(LEVEL).rpt) > /dev/null)
	grep '^FAIL\|CLK on' $(CHECKS_OUT)/bad/clock_gating_$(LEVEL).rpt
	@grep -q '^FAIL clock gating: no clock port reaches 1 of the' $(CHECKS_OUT)/bad/clock_gating_$(LEVEL).rpt \
		|| { echo "the check did not fail on the unclocked flop"; exit 1; }
	rm -f $(CHECKS_OUT)/bad/clock_gating_$(LEVEL).def

# The case moves the low group macro's clock pin from its gate onto the ungated
# tree (the clock port's net in a placed layout). At the top it damages the
# slice's layout, which holds the SRAMs. The damaged copy must have fewer pins
# behind a gate than the layout itself, and the failure must name the macro, so
# a layout without memory gates cannot pass here.
memory_bad_slice = $(CHECKS_OUT)/bad/clock_gating_memory_slice.def
memory_bad_level = $(if $(filter top,$(LEVEL)),$(LEVEL_DEF),$(1))
gated_memory_pins = $$(sed -n 's/^SRAM clock pins behind a gate \([0-9]*\) of [0-9]*$$/\1/p' $(1))

check-clock-gating-memory-bad:
	@mkdir -p $(CHECKS_OUT)/bad
	sed -f $(CASES)/clock_gating_memory_ungated$(if $(filter %3_place.def,$(SLICE_DEF)),_placed).sed $(SLICE_DEF) \
		> $(memory_bad_slice)
	$(call clock_gating_run,$(call memory_bad_level,$(SLICE_DEF)),$(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL)_layout.rpt) \
		--gated-memories > /dev/null || true
	$(call must_fail,$(call clock_gating_run,$(call memory_bad_level,$(memory_bad_slice)),$(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL).rpt,$(memory_bad_slice)) \
		--gated-memories > /dev/null)
	grep '^SRAM clock pins\|^FAIL' $(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL).rpt
	@layout=$(call gated_memory_pins,$(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL)_layout.rpt); \
	damaged=$(call gated_memory_pins,$(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL).rpt); \
	test -n "$$layout" && test -n "$$damaged" && test "$$damaged" -lt "$$layout" \
		|| { echo "the case took no SRAM clock pin off a gate (behind a gate: layout '$$layout', damaged '$$damaged')"; exit 1; }
	@grep -q '^FAIL clock gating: SRAM clock pins behind a gate .*ungated.*: .*u_walker\.u_group_low\.u_macro' \
		$(CHECKS_OUT)/bad/clock_gating_memory_$(LEVEL).rpt || { echo "the check did not fail on the moved SRAM clock pin"; exit 1; }
	rm -f $(memory_bad_slice)
