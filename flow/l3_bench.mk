# The derivative's workload test with the three-lane macro duty monitor bound into every slice

MACRO_DUTY_L3_OUT = $(L3_OUT)/macro_duty
MACRO_DUTY_L3_MONITOR := tests/macro_duty_l3.sv
MACRO_DUTY_L3_SOURCES = $(patsubst $(L3_OUT)/%,%,$(L3_TOP_RTL)) \
	model/mre_model_pkg.sv tb/mre_tb_if.sv tb/mre_bench_pkg.sv tb/mre_tb.sv

.PHONY: macro-duty-l3-check macro-duty-l3-bad

# $(call macro_duty_l3_run,SOURCES,FOLDER) runs the workload test of the copy in SOURCES with the monitor bound
define macro_duty_l3_run
	@mkdir -p $(2)
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(addprefix $(1)/,$(MACRO_DUTY_L3_SOURCES)) models/fakeram_256x64.v models/fakeram_256x128.v \
	      $(MACRO_DUTY_L3_MONITOR); do \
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

# $(call macro_duty_l3_verdict,FOLDER) prints the duties of every slice as a table and fails unless the
# run reached its end and all 80 macros were counted and held within their bounds
define macro_duty_l3_verdict
	log=$(1)/sim.log; failed=0; \
	awk '/^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [0-9]+ cycles, / { \
	    name = $$5; if (!(name in duty)) order[++count] = name; \
	    bound[name] = $$13; sub(/\)$$/, "", bound[name]); duty[name] = duty[name] sprintf("%9s", $$11) } \
	  END { printf "%-13s", "macro"; for (s = 0; s < 8; s++) printf "%9s", "slice " s; printf "%9s\n", "bound"; \
	    for (i = 1; i <= count; i++) printf "%-13s%s%9s\n", order[i], duty[order[i]], bound[order[i]] }' $$log; \
	counted=$$(grep -cE '^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [1-9][0-9]* cycles, ' $$log || true); \
	if [ "$$counted" != 80 ]; then echo "FAIL $$counted of 80 macros counted over a run with clock cycles"; failed=1; fi; \
	if grep 'macro duty' $$log | grep -vE '^macro duty: slice [0-7] [a-z0-9_]+ open [0-9]+ of [0-9]+ cycles, '; then failed=1; fi; \
	if ! grep -qx 'BENCH PASS' $$log; then echo "FAIL the workload test did not end with BENCH PASS"; failed=1; fi; \
	if ! grep -qx 'simulator exit 0' $$log; then grep -m 1 '^simulator exit' $$log || echo "FAIL the simulator did not finish"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "PASS macro duty: every macro within its bound"; else echo "FAIL macro duty (log in $$log)"; fi; \
	exit $$failed
endef

macro-duty-l3-check: l3-sources
	rm -rf $(MACRO_DUTY_L3_OUT)
	$(call macro_duty_l3_run,$(L3_OUT),$(MACRO_DUTY_L3_OUT))
	@$(call macro_duty_l3_verdict,$(MACRO_DUTY_L3_OUT))

# The check must fail on the derivative's RTL with the list macros enabled in every cycle, and name
# them, and on memory gates held open while the macros' enables stay as they were
MACRO_DUTY_L3_BAD = $(L3_OUT)/bad/macro_duty

macro-duty-l3-bad: l3-sources tests/cases/list_read_always.patch tests/cases/memory_gate_open_l3.patch
	rm -rf $(MACRO_DUTY_L3_BAD) && mkdir -p $(MACRO_DUTY_L3_BAD)
	cp -r $(L3_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(MACRO_DUTY_L3_BAD)/
	patch -p1 -d $(MACRO_DUTY_L3_BAD) --batch --forward --no-backup-if-mismatch < tests/cases/list_read_always.patch
	$(call macro_duty_l3_run,$(MACRO_DUTY_L3_BAD),$(MACRO_DUTY_L3_BAD)/run)
	@if ( $(call macro_duty_l3_verdict,$(MACRO_DUTY_L3_BAD)/run) ) > $(MACRO_DUTY_L3_BAD)/verdict.txt; then \
		cat $(MACRO_DUTY_L3_BAD)/verdict.txt; echo "the macro duty check passed list macros enabled in every cycle"; exit 1; \
	fi
	@cat $(MACRO_DUTY_L3_BAD)/verdict.txt
	@for macro in list_even list_odd; do \
		grep -m 1 "macro duty over bound: slice [0-7] $$macro " $(MACRO_DUTY_L3_BAD)/run/sim.log \
			|| { echo "the macro duty check failed, but not on $$macro"; exit 1; }; \
	done
	@echo "the macro duty check failed on the list macros, as it should"
	rm -rf $(MACRO_DUTY_L3_BAD)_open && mkdir -p $(MACRO_DUTY_L3_BAD)_open
	cp -r $(L3_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(MACRO_DUTY_L3_BAD)_open/
	patch -p1 -d $(MACRO_DUTY_L3_BAD)_open --batch --forward --no-backup-if-mismatch < tests/cases/memory_gate_open_l3.patch
	$(call macro_duty_l3_run,$(MACRO_DUTY_L3_BAD)_open,$(MACRO_DUTY_L3_BAD)_open/run)
	@if ( $(call macro_duty_l3_verdict,$(MACRO_DUTY_L3_BAD)_open/run) ) > $(MACRO_DUTY_L3_BAD)_open/verdict.txt; then \
		cat $(MACRO_DUTY_L3_BAD)_open/verdict.txt; echo "the macro duty check passed memory gates held open"; exit 1; \
	fi
	@grep -m 1 "macro duty: slice [0-7] group_high clock pin rose" $(MACRO_DUTY_L3_BAD)_open/run/sim.log \
		|| { echo "the macro duty check did not see the high group macro's clock run in closed cycles"; exit 1; }
	@echo "the macro duty check failed on memory gates held open, as it should"

# The derivative's RTL and bench with LANES set back to 2, through every run of
# the derivative's bench: the walker's fix must hold at two lanes as well
L3_TWO_LANES_OUT = $(L3_OUT)/two_lanes
L3_BENCH_RUNS := workload lag4,walker ready:1 ready:2 resets:1 tables stop,discard_rate readback prune:1 prune_switch:2 \
	prune_slices:3 keep_ports:1

.PHONY: l3-two-lanes-bench
l3-two-lanes-bench: l3-sources
	rm -rf $(L3_TWO_LANES_OUT) && mkdir -p $(L3_TWO_LANES_OUT)
	cp -r $(L3_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(L3_TWO_LANES_OUT)/
	sed -i 's/localparam int LANES = 3;/localparam int LANES = 2;/' $(L3_TWO_LANES_OUT)/rtl/mre_pkg.sv
	grep -q 'localparam int LANES = 2;' $(L3_TWO_LANES_OUT)/rtl/mre_pkg.sv
	@for run in $(L3_BENCH_RUNS); do \
		test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
		folder=$(L3_TWO_LANES_OUT)/run_$$(echo $$test | tr , _)_$$seed; mkdir -p $$folder; \
		{ echo "--timescale 1ns/1ps"; \
		  for file in $(addprefix $(L3_TWO_LANES_OUT)/,$(MACRO_DUTY_L3_SOURCES)) models/fakeram_256x64.v models/fakeram_256x128.v; do \
		    echo $$file; done; \
		  for file in $(MACRO_DUTY_CELLS); do echo "-v $$file"; done; \
		  echo "+test=$$test"; echo "+seed=$$seed"; } > $$folder/files.f; \
		( status=0; $(call sim,$$folder/files.f,mre_tb,$$seed) > $$folder/sim.log 2>&1 || status=$$?; \
		  echo "simulator exit $$status" >> $$folder/sim.log ) & \
	done; wait
	@failed=0; for folder in $(L3_TWO_LANES_OUT)/run_*; do \
		if grep -qx 'BENCH PASS' $$folder/sim.log && grep -qx 'simulator exit 0' $$folder/sim.log; then \
			echo "PASS $$(basename $$folder) $$(grep -h '^FIGURE lane_copies_per_kcycle' $$folder/sim.log)"; \
		else echo "FAIL $$(basename $$folder) (log in $$folder/sim.log)"; failed=1; fi; \
	done; \
	count=$$(ls -d $(L3_TWO_LANES_OUT)/run_* | wc -l); \
	if [ "$$count" != 12 ]; then echo "FAIL $$count of 12 runs"; failed=1; fi; exit $$failed

# The walker test must fail on revision D's walker at three lanes, which reads
# the row after the window only at the crossing
L3_WALKER_BAD = $(L3_OUT)/bad/walker

.PHONY: l3-walker-bad
l3-walker-bad: l3-sources
	rm -rf $(L3_WALKER_BAD) && mkdir -p $(L3_WALKER_BAD)
	cp -r $(POWER_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(L3_WALKER_BAD)/
	sed -i 's/localparam int LANES = 2;/localparam int LANES = 3;/' $(L3_WALKER_BAD)/rtl/mre_pkg.sv
	grep -q 'localparam int LANES = 3;' $(L3_WALKER_BAD)/rtl/mre_pkg.sv
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(addprefix $(L3_WALKER_BAD)/,$(patsubst $(POWER_OUT)/%,%,$(POWER_TOP_RTL)) \
	      model/mre_model_pkg.sv tb/mre_tb_if.sv tb/mre_bench_pkg.sv tb/mre_tb.sv) models/fakeram_256x64.v models/fakeram_256x128.v; do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; echo $$file; done; \
	  for file in $(MACRO_DUTY_CELLS); do echo "-v $$file"; done; \
	  echo "+test=walker"; echo "+seed=1"; } > $(L3_WALKER_BAD)/files.f
	status=0; $(call sim,$(L3_WALKER_BAD)/files.f,mre_tb,1) > $(L3_WALKER_BAD)/sim.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $(L3_WALKER_BAD)/sim.log
	@if grep -qx 'BENCH PASS' $(L3_WALKER_BAD)/sim.log; then \
		echo "the walker test passed revision D's walker at three lanes"; exit 1; fi
	@grep -m 1 'BENCH FAIL' $(L3_WALKER_BAD)/sim.log
	@echo "the walker test failed on revision D's walker at three lanes, as it should"

# The discard rate test at three lanes, on the derivative's sources and on them with the group FIFO's
# discard mend taken out
L3_DISCARD_RATE_OUT = $(L3_OUT)/discard_rate
L3_DISCARD_RATE_BAD = $(L3_OUT)/bad/discard_rate

.PHONY: l3-discard-rate-check l3-discard-rate-bad
l3-discard-rate-check: l3-sources
	rm -rf $(L3_DISCARD_RATE_OUT)
	$(call discard_rate_run,$(L3_OUT),$(L3_DISCARD_RATE_OUT),$(MACRO_DUTY_L3_SOURCES))
	@$(call discard_rate_verdict,$(L3_DISCARD_RATE_OUT))

l3-discard-rate-bad: l3-sources tests/cases/discard_takes_slot.patch
	rm -rf $(L3_DISCARD_RATE_BAD) && mkdir -p $(L3_DISCARD_RATE_BAD)
	cp -r $(L3_OUT)/rtl $(L3_OUT)/tb $(L3_OUT)/model $(L3_DISCARD_RATE_BAD)/
	grep -q 'localparam int LANES = 3;' $(L3_DISCARD_RATE_BAD)/rtl/mre_pkg.sv
	patch -p1 -d $(L3_DISCARD_RATE_BAD) --batch --forward --no-backup-if-mismatch < tests/cases/discard_takes_slot.patch
	$(call discard_rate_run,$(L3_DISCARD_RATE_BAD),$(L3_DISCARD_RATE_BAD)/run,$(MACRO_DUTY_L3_SOURCES))
	@$(call discard_rate_bad_verdict,$(L3_DISCARD_RATE_BAD)/run)
