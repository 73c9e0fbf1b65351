# Revision C's bench with the checks bound inside each slice, and the bad copies of its RTL

METAL_BENCH_OUT = $(METAL_OUT)/bench
METAL_BENCH_SOURCES = $(TOP_RTL) $(PRUNE_HOLD_BENCH)

.PHONY: keep-ports-check review-c-bad model-c-on-b

# $(call metal_bench_run,SOURCES,FOLDER,PLUSARGS,SEED) runs the bench of the copy in SOURCES with the
# slice checks bound, the way e5-check runs revision B's
define metal_bench_run
	@mkdir -p $(2)
	@test -f $(PRUNE_HOLD_CELLS) || { echo "$(PRUNE_HOLD_CELLS) is missing"; exit 1; }
	@{ echo "--timescale 1ns/1ps"; \
	  for file in $(addprefix $(1)/,$(METAL_BENCH_SOURCES)) models/fakeram_256x64.v models/fakeram_256x128.v; do \
	    test -f $$file || { echo "$$file is missing" >&2; exit 1; }; \
	    echo $$file; \
	  done; \
	  echo "-v $(PRUNE_HOLD_CELLS)"; \
	  for arg in $(3); do echo $$arg; done; \
	  echo "+seed=$(4)"; } > $(2)/files.f
	status=0; $(call sim,$(2)/files.f,mre_tb,$(4)) > $(2)/sim.log 2>&1 || status=$$?; echo "simulator exit $$status" >> $(2)/sim.log
endef

metal_bench_passed = grep -qx 'simulator exit 0' $(1)/sim.log && grep -qx 'BENCH PASS' $(1)/sim.log \
	&& ! grep -q 'BENCH FAIL\|E5 prune hold\|prune edge:' $(1)/sim.log

# Revision B's directed tests (prune_hold, which runs prune_review) and keep_ports, on revision C
keep-ports-check: metal-sources
	rm -rf $(METAL_BENCH_OUT)
	$(call metal_bench_run,$(METAL_OUT),$(METAL_BENCH_OUT)/prune_hold,+test=prune_hold,1)
	$(call metal_bench_run,$(METAL_OUT),$(METAL_BENCH_OUT)/keep_ports,+test=keep_ports +slice_checks,1)
	@failed=0; \
	for run in prune_hold keep_ports; do \
		grep '^prune hold check:\|^prune edge check:\|^keep_ports edge check:' $(METAL_BENCH_OUT)/$$run/sim.log || true; \
		if $(call metal_bench_passed,$(METAL_BENCH_OUT)/$$run); then \
			echo "PASS $$run"; \
		else \
			grep -m 5 'E5 prune hold\|prune edge:\|BENCH FAIL\|error' $(METAL_BENCH_OUT)/$$run/sim.log || true; \
			echo "FAIL $$run (log in $(METAL_BENCH_OUT)/$$run/sim.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each part of the keep_ports test must fail on its own bad copy of revision C's RTL. A case is the
# patch, the part it is run with, and a line that the log must hold (a dot stands for a space).
REVIEW_C_BAD = $(METAL_OUT)/bad/review_c
REVIEW_C_CASES := keep_ports_ignored/rule/group.100.with.source.25.gave.1.copies \
	keep_ports_keeps_lags/rule/not.the.next.expected.copy \
	keep_ports_one_edge_late/edge/prune.edge:.slice.2.lane.0 \
	keep_ports_not_reset/reset/CTRL.after.the.core.reset \
	keep_ports_not_written/probe/revision.probe:.slice.0.CTRL.reads.00000004

review-c-bad: metal-sources $(foreach case,$(REVIEW_C_CASES),tests/cases/$(firstword $(subst /, ,$(case))).patch)
	rm -rf $(REVIEW_C_BAD) && mkdir -p $(REVIEW_C_BAD)
	@test -f $(PRUNE_HOLD_CELLS) || { echo "$(PRUNE_HOLD_CELLS) is missing"; exit 1; }
	@failed=0; \
	for case in $(REVIEW_C_CASES); do \
		name=$${case%%/*}; rest=$${case#*/}; part=$${rest%%/*}; pattern=$${rest#*/}; \
		folder=$(REVIEW_C_BAD)/$$name-$$part; \
		mkdir -p $$folder; \
		cp -r $(METAL_OUT)/rtl $(METAL_OUT)/tb $(METAL_OUT)/model $$folder/; \
		patch -p1 -d $$folder --batch --forward --quiet --no-backup-if-mismatch < tests/cases/$$name.patch || exit 1; \
		{ echo "--timescale 1ns/1ps"; \
		  for file in $(METAL_BENCH_SOURCES); do echo $$folder/$$file; done; \
		  echo models/fakeram_256x64.v; echo models/fakeram_256x128.v; \
		  echo "-v $(PRUNE_HOLD_CELLS)"; echo "+test=keep_ports"; echo "+part=$$part"; echo "+slice_checks"; echo "+seed=1"; } > $$folder/files.f; \
		status=0; $(call sim,$$folder/files.f,mre_tb,1) > $$folder/sim.log 2>&1 || status=$$?; \
		echo "simulator exit $$status" >> $$folder/sim.log; \
		if $(call metal_bench_passed,$$folder); then \
			echo "FAIL $$name: part $$part passed the bad RTL"; failed=1; \
		elif grep -m 1 "$$pattern" $$folder/sim.log; then \
			echo "PASS $$name: part $$part failed on the bad RTL, as it should"; \
		else \
			echo "FAIL $$name: part $$part failed, but not with $$pattern (log in $$folder/sim.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Revision B's bench and RTL with revision C's model, which must take keep_ports at 0 as revision B
MODEL_C_ON_B = $(METAL_OUT)/model_on_b

model-c-on-b: eco-sources metal-sources
	rm -rf $(MODEL_C_ON_B) && mkdir -p $(MODEL_C_ON_B)/sources
	cp -r $(ECO_OUT)/rtl $(ECO_OUT)/tb $(ECO_OUT)/model $(MODEL_C_ON_B)/sources/
	cp $(METAL_OUT)/model/mre_model_pkg.sv $(MODEL_C_ON_B)/sources/model/
	$(call metal_bench_run,$(MODEL_C_ON_B)/sources,$(MODEL_C_ON_B)/prune,+test=prune,1)
	$(call metal_bench_run,$(MODEL_C_ON_B)/sources,$(MODEL_C_ON_B)/prune_switch,+test=prune_switch,2)
	$(call metal_bench_run,$(MODEL_C_ON_B)/sources,$(MODEL_C_ON_B)/prune_slices,+test=prune_slices,3)
	$(call metal_bench_run,$(MODEL_C_ON_B)/sources,$(MODEL_C_ON_B)/prune_hold,+test=prune_hold,1)
	@failed=0; \
	for test in prune prune_switch prune_slices prune_hold; do \
		if $(call metal_bench_passed,$(MODEL_C_ON_B)/$$test); then \
			echo "PASS $$test"; \
		else \
			grep -m 5 'E5 prune hold\|prune edge:\|BENCH FAIL\|error' $(MODEL_C_ON_B)/$$test/sim.log || true; \
			echo "FAIL $$test (log in $(MODEL_C_ON_B)/$$test/sim.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed
