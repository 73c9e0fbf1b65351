# Revision C's workload test on revision D's RTL with the macro duty monitor bound into every slice

MACRO_DUTY_OUT = $(POWER_OUT)/macro_duty
MACRO_DUTY_MONITOR := tests/macro_duty.sv
MACRO_DUTY_SOURCES = $(patsubst $(POWER_OUT)/%,%,$(POWER_TOP_RTL)) \
	model/mre_model_pkg.sv tb/mre_tb_if.sv tb/mre_bench_pkg.sv tb/mre_tb.sv

# The memory clock gate's output stage is a kit buffer, so the buffer models join the flop models.
MACRO_DUTY_CELLS = $(PRUNE_HOLD_CELLS) $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: macro-duty-check macro-duty-bad

# $(call macro_duty_run,SOURCES,FOLDER) runs the workload test of the copy in SOURCES with the monitor bound
define macro_duty_run
	@mkdir -p $(2)
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(addprefix $(1)/,$(MACRO_DUTY_SOURCES)) models/fakeram_256x64.v models/fakeram_256x128.v \
	      $(MACRO_DUTY_MONITOR); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo $$file; \
	  done; \
	  for file in $(MACRO_DUTY_CELLS); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo "-v $$file"; \
	  done; \
	  echo "+test=workload"; echo "+seed=1"; } > $(2)/files.f
	status=0; $(call sim,$(2)/files.f,mre_tb,1) > $(2)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(2)/sim.log
endef

# $(call macro_duty_verdict,FOLDER) prints the duties of every slice as a table and fails unless the
# run reached its end and all 64 macros were counted and held within their bounds
define macro_duty_verdict
	log=$(1)/sim.log; failed=0; \
	awk '/^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [0-9]+ cycles, / { \
	    name = $$5; if (!(name in duty)) order[++count] = name; \
	    bound[name] = $$13; sub(/\)$$/, "", bound[name]); duty[name] = duty[name] sprintf("%9s", $$11) } \
	  END { printf "%-13s", "macro"; for (s = 0; s < 8; s++) printf "%9s", "slice " s; printf "%9s\n", "bound"; \
	    for (i = 1; i <= count; i++) printf "%-13s%s%9s\n", order[i], duty[order[i]], bound[order[i]] }' $$log; \
	counted=$$(grep -cE '^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [1-9][0-9]* cycles, ' $$log || true); \
	if [ "$$counted" != 64 ]; then echo "FAIL $$counted of 64 macros counted over a run with clock cycles"; failed=1; fi; \
	if grep 'macro duty' $$log | grep -vE '^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [0-9]+ cycles, '; then failed=1; fi; \
	if ! grep -qx 'BENCH PASS' $$log; then echo "FAIL the workload test did not end with BENCH PASS"; failed=1; fi; \
	if ! grep -qx 'simulator exit 0' $$log; then grep -m 1 '^simulator exit' $$log || echo "FAIL the simulator did not finish"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "PASS macro duty: every macro within its bound"; else echo "FAIL macro duty (log in $$log)"; fi; \
	exit $$failed
endef

macro-duty-check: power-sources
	rm -rf $(MACRO_DUTY_OUT)
	$(call macro_duty_run,$(POWER_OUT),$(MACRO_DUTY_OUT))
	@$(call macro_duty_verdict,$(MACRO_DUTY_OUT))

# The check must fail on revision D's RTL with the list macros enabled in every cycle, and name
# them, and on memory gates held open while the macros' enables stay as they were
MACRO_DUTY_BAD = $(POWER_OUT)/bad/macro_duty

macro-duty-bad: power-sources tests/cases/list_read_always.patch tests/cases/memory_gate_open.patch
	rm -rf $(MACRO_DUTY_BAD) && mkdir -p $(MACRO_DUTY_BAD)
	cp -r $(POWER_OUT)/rtl $(POWER_OUT)/tb $(POWER_OUT)/model $(MACRO_DUTY_BAD)/
	patch -p1 -d $(MACRO_DUTY_BAD) --batch --forward --no-backup-if-mismatch < tests/cases/list_read_always.patch
	$(call macro_duty_run,$(MACRO_DUTY_BAD),$(MACRO_DUTY_BAD)/run)
	@if ( $(call macro_duty_verdict,$(MACRO_DUTY_BAD)/run) ) > $(MACRO_DUTY_BAD)/verdict.txt; then \
		cat $(MACRO_DUTY_BAD)/verdict.txt; echo "the macro duty check passed list macros enabled in every cycle"; exit 1; \
	fi
	@cat $(MACRO_DUTY_BAD)/verdict.txt
	@for macro in list_even list_odd; do \
		grep -m 1 "macro duty over bound: slice [0-7] $$macro " $(MACRO_DUTY_BAD)/run/sim.log \
			|| { echo "the macro duty check failed, but not on $$macro"; exit 1; }; \
	done
	@echo "the macro duty check failed on the list macros, as it should"
	rm -rf $(MACRO_DUTY_BAD)_open && mkdir -p $(MACRO_DUTY_BAD)_open
	cp -r $(POWER_OUT)/rtl $(POWER_OUT)/tb $(POWER_OUT)/model $(MACRO_DUTY_BAD)_open/
	patch -p1 -d $(MACRO_DUTY_BAD)_open --batch --forward --no-backup-if-mismatch < tests/cases/memory_gate_open.patch
	$(call macro_duty_run,$(MACRO_DUTY_BAD)_open,$(MACRO_DUTY_BAD)_open/run)
	@if ( $(call macro_duty_verdict,$(MACRO_DUTY_BAD)_open/run) ) > $(MACRO_DUTY_BAD)_open/verdict.txt; then \
		cat $(MACRO_DUTY_BAD)_open/verdict.txt; echo "the macro duty check passed memory gates held open"; exit 1; \
	fi
	@grep -m 1 "macro duty: slice [0-7] group_high clock pin rose" $(MACRO_DUTY_BAD)_open/run/sim.log \
		|| { echo "the macro duty check did not see the high group macro's clock run in closed cycles"; exit 1; }
	@echo "the macro duty check failed on memory gates held open, as it should"

# The discard rate test on revision D's sources, and on them with the group FIFO's discard mend taken
# out, where a group that discard drops still takes a FIFO slot for a cycle
DISCARD_RATE_OUT = $(POWER_OUT)/discard_rate
DISCARD_RATE_BAD = $(POWER_OUT)/bad/discard_rate

.PHONY: discard-rate-check discard-rate-bad

# $(call discard_rate_run,SOURCES,FOLDER,FILES) runs the discard rate test alone on the copy in SOURCES,
# where FILES lists the copy's sources relative to it
define discard_rate_run
	@mkdir -p $(2)
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(addprefix $(1)/,$(3)) models/fakeram_256x64.v models/fakeram_256x128.v; do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo $$file; \
	  done; \
	  for file in $(MACRO_DUTY_CELLS); do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo "-v $$file"; \
	  done; \
	  echo "+test=discard_rate"; echo "+seed=1"; } > $(2)/files.f
	status=0; $(call sim,$(2)/files.f,mre_tb,1) > $(2)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(2)/sim.log
endef

# $(call discard_rate_verdict,FOLDER) passes when the test ran to its end with BENCH PASS and both
# intake figures at 1,000
define discard_rate_verdict
	log=$(1)/sim.log; failed=0; \
	grep -E '^(discard_rate: |FIGURE discard_|BENCH )' $$log || true; \
	if ! grep -qx 'simulator exit 0' $$log; then grep -m 1 '^simulator exit' $$log || echo "FAIL the simulator did not finish"; failed=1; fi; \
	if ! grep -qx 'BENCH PASS' $$log; then echo "FAIL the discard rate test did not end with BENCH PASS"; failed=1; fi; \
	for figure in discard_intake_per_kcycle discard_stopped_intake_per_kcycle; do \
	  grep -qx "FIGURE $$figure 1000" $$log || { echo "FAIL $$figure is not 1000"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS discard rate: one descriptor a cycle while slice 3 discards"; \
	else echo "FAIL discard rate (log in $$log)"; fi; \
	exit $$failed
endef

# $(call discard_rate_bad_verdict,FOLDER) passes only when the test ran to its end and failed on the
# intake and on nothing else. A compile error, a crash or the watchdog is no such failure.
define discard_rate_bad_verdict
	log=$(1)/sim.log; \
	grep -E '^(FIGURE discard_|BENCH )' $$log || true; \
	if ! grep -qx 'simulator exit 0' $$log; then \
		echo "the damaged run did not finish: $$(grep -m 1 '^simulator exit' $$log) (log in $$log)"; exit 1; fi; \
	if grep -qx 'BENCH PASS' $$log; then \
		echo "the discard rate test passed a group FIFO in which dropped groups take a slot"; exit 1; fi; \
	if ! grep -qE '^BENCH FAIL [0-9]+ failures$$' $$log; then \
		echo "the damaged run did not reach the end of the bench (log in $$log)"; exit 1; fi; \
	figure=$$(sed -n 's/^FIGURE discard_intake_per_kcycle \([0-9][0-9]*\)$$/\1/p' $$log); \
	if [ -z "$$figure" ] || [ "$$figure" -ge 1000 ]; then \
		echo "the damaged run gave no intake figure below 1,000 (log in $$log)"; exit 1; fi; \
	if ! grep -q '^BENCH FAIL discard intake: ' $$log; then \
		echo "the damaged run did not fail on the discard intake (log in $$log)"; exit 1; fi; \
	if grep '^BENCH FAIL ' $$log | grep -vE '^BENCH FAIL (discard intake: |[0-9]+ failures$$)'; then \
		echo "the damaged run failed on more than the intake (log in $$log)"; exit 1; fi; \
	echo "the discard rate test failed on the intake ($$figure in 1,000 cycles) with dropped groups taking a slot, as it should"
endef

discard-rate-check: power-sources
	rm -rf $(DISCARD_RATE_OUT)
	$(call discard_rate_run,$(POWER_OUT),$(DISCARD_RATE_OUT),$(MACRO_DUTY_SOURCES))
	@$(call discard_rate_verdict,$(DISCARD_RATE_OUT))

discard-rate-bad: power-sources tests/cases/discard_takes_slot.patch
	rm -rf $(DISCARD_RATE_BAD) && mkdir -p $(DISCARD_RATE_BAD)
	cp -r $(POWER_OUT)/rtl $(POWER_OUT)/tb $(POWER_OUT)/model $(DISCARD_RATE_BAD)/
	patch -p1 -d $(DISCARD_RATE_BAD) --batch --forward --no-backup-if-mismatch < tests/cases/discard_takes_slot.patch
	$(call discard_rate_run,$(DISCARD_RATE_BAD),$(DISCARD_RATE_BAD)/run,$(MACRO_DUTY_SOURCES))
	@$(call discard_rate_bad_verdict,$(DISCARD_RATE_BAD)/run)

# The discard rate test on revision C's sources, whose group FIFO revisions A
# and B share and which are not laid out again: it must fail on the intake,
# which the README reports beside those revisions
DISCARD_RATE_REV_C = $(POWER_OUT)/released/discard_rate
DISCARD_RATE_REV_C_SOURCES = $(filter-out rtl/common/mre_memory_clock_gate.sv,$(MACRO_DUTY_SOURCES))

.PHONY: discard-rate-rev-c
discard-rate-rev-c: power-sources
	rm -rf $(DISCARD_RATE_REV_C) && mkdir -p $(DISCARD_RATE_REV_C)
	cp -r $(METAL_OUT)/rtl $(METAL_OUT)/tb $(METAL_OUT)/model $(DISCARD_RATE_REV_C)/
	patch -p1 -d $(DISCARD_RATE_REV_C) --batch --forward --no-backup-if-mismatch < eco/rev_d/tb.patch
	$(call discard_rate_run,$(DISCARD_RATE_REV_C),$(DISCARD_RATE_REV_C)/run,$(DISCARD_RATE_REV_C_SOURCES))
	@$(call discard_rate_bad_verdict,$(DISCARD_RATE_REV_C)/run)
