# Top level: synthesis, floorplan and placement, with the slices as a hardened block

TOP_OUT := build/top
TOP_RTL ?= rtl/mre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/mre_top_flow.sdc
TOP_SDC_SOURCED := $(filter-out $(TOP_SDC),$(sort $(wildcard constraints/mre_top_*.sdc)))
TOP_FLOORPLAN_SCRIPTS := $(addprefix flow/top/,floorplan.tcl pins.tcl bands.tcl pdn.tcl regions.tcl settings.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_swap.tcl)
TOP_PLACE_SCRIPTS := $(addprefix flow/top/,place.tcl report.tcl settings.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_stitch.tcl)

# Pins copied from another layout's DEF instead of placed, for a grade that keeps them
TOP_PINS_DEF ?=
# 1 switches the spare stage on, for the spare base
TOP_SPARES ?=
TOP_SPARE_SCRIPTS := $(if $(TOP_SPARES),flow/common/spares.tcl flow/top/spares.tcl)

# Views of the slice, written by the slice flow one corner at a time
TOP_SLICE_VIEWS ?= build/slice/views
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/mre_slice.lef
TOP_SLICE_LIB ?= $(TOP_SLICE_VIEWS)/mre_slice_ss.lib
TOP_SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/mre_slice_ff.lib
TOP_SLICE_GDS ?= build/slice/6_final.gds
# The slice's mean clock arrival at its port registers by corner, in ps, when
# its views are not revision A's (empty keeps the top's settings)
TOP_SLICE_CLOCK_ARRIVAL ?=
# Hold repair margins in ps after the clock tree and on global routes, where a
# top needs more than its settings give (empty keeps them)
TOP_HOLD_MARGIN ?=
TOP_ROUTE_HOLD_MARGIN ?=
# A buffer for the clk pin where the top's settings give none (empty keeps
# them). Revision A's top has one: on the port's wire alone its trunk root read
# 61.0 ps of slew at SS on the sign-off's parasitics, over the limit of 60 ps.
# The spare base and the tops built on it set it empty and keep their layouts.
TOP_CLOCK_PIN_CELL ?= BUFx4_ASAP7_75t_L
# Repeat distance in um for the clock trees' own wires (empty: none)
TOP_TREE_REPEAT ?=
# Hold guard after the timing ECO in ps at FF (empty: none)
TOP_ECO_HOLD_GUARD ?=
# Setup repair margin in ps, where a top needs more than its settings give
TOP_SETUP_MARGIN ?=

# The release's layouts were built with 8 threads at both levels; another
# count lays out a different top.
TOP_THREADS ?= 8

top_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(TOP_OUT)) DESIGN=mre_top \
	NETLIST=$(abspath $(TOP_OUT)/1_synth.v) SDC_FILE=$(abspath $(TOP_SDC)) \
	FIXED_FLOPS=$(abspath $(TOP_OUT)/1_synth.fixed_flops) THREADS=$(TOP_THREADS) PINS_DEF=$(TOP_PINS_DEF) SPARES=$(TOP_SPARES) \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB)) \
	SLICE_FAST_LIB=$(abspath $(TOP_SLICE_FAST_LIB)) SLICE_CLOCK_ARRIVAL="$(TOP_SLICE_CLOCK_ARRIVAL)" HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) CLOCK_PIN_CELL=$(TOP_CLOCK_PIN_CELL) TREE_REPEAT_DISTANCE=$(TOP_TREE_REPEAT) ECO_HOLD_GUARD=$(TOP_ECO_HOLD_GUARD) SETUP_MARGIN=$(TOP_SETUP_MARGIN)

.PHONY: synth-top floorplan-top place-top picture-top clean-top

synth-top: $(TOP_OUT)/1_synth.v
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png
picture-top: $(TOP_OUT)/3_place.png

# Stamps hold the hash of each stage's inputs
$(TOP_OUT)/stamps/synth: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SDC_SOURCED) $(SYNTH_INPUTS),$(TOP_THREADS) $(MRE_PERIOD))

# The slice views are hashed but not remade here: make views-slice writes them.
$(TOP_OUT)/stamps/floorplan: $(TOP_OUT)/1_synth.v FORCE
	$(call content_stamp,$(TOP_OUT)/1_synth.v $(TOP_OUT)/1_synth.fixed_flops $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_FLOORPLAN_SCRIPTS) $(TOP_PINS_DEF) $(if $(TOP_PINS_DEF),flow/common/pins_from.tcl),$(TOP_THREADS) $(MRE_PERIOD))

# The slice's timing views and clock arrival steer placement and the clock
# tree, and a new slice can leave the floorplan as it was, so they are hashed
# here as well.
$(TOP_OUT)/stamps/place: $(TOP_OUT)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP_OUT)/2_floorplan.def $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SLICE_FAST_LIB) $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_PLACE_SCRIPTS) $(TOP_SPARE_SCRIPTS),$(TOP_THREADS) $(MRE_PERIOD)$(if $(TOP_SPARES), spares)$(if $(TOP_SLICE_CLOCK_ARRIVAL), arrival $(TOP_SLICE_CLOCK_ARRIVAL))$(if $(TOP_HOLD_MARGIN), hold $(TOP_HOLD_MARGIN))$(if $(TOP_ROUTE_HOLD_MARGIN), route hold $(TOP_ROUTE_HOLD_MARGIN))$(if $(TOP_CLOCK_PIN_CELL), pin $(TOP_CLOCK_PIN_CELL))$(if $(TOP_TREE_REPEAT), tree repeat $(TOP_TREE_REPEAT))$(if $(TOP_ECO_HOLD_GUARD), eco hold $(TOP_ECO_HOLD_GUARD))$(if $(TOP_SETUP_MARGIN), setup $(TOP_SETUP_MARGIN)))

# Synthesis, with the slice kept as a black box
$(TOP_OUT)/1_synth.v: THREADS = $(TOP_THREADS)
$(TOP_OUT)/1_synth.v: $(TOP_OUT)/stamps/synth
	@mkdir -p $(TOP_OUT)/logs
	rm -rf $(TOP_OUT)/1_synth.stages
	PLATFORM_DIR=$(PLATFORM_DIR) $(call synth,mre_top,$(TOP_OUT),$(TOP_SDC),$(TOP_RTL),rst_n reg_rst_n,mre_slice) \
		2>&1 | tee $(TOP_OUT)/logs/1_synth.log
	touch $@

# Floorplan, slices, pins, taps, grid and scan swap
$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/stamps/floorplan
	@mkdir -p $(TOP_OUT)/logs
	$(top_env) $(call pnr,flow/top/floorplan.tcl) 2>&1 | tee $(TOP_OUT)/logs/2_floorplan.log

# Placement, scan stitching, repair and reports
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/stamps/place
	@mkdir -p $(TOP_OUT)/logs
	$(top_env) $(call pnr,flow/top/place.tcl) 2>&1 | tee $(TOP_OUT)/logs/3_place.log

$(TOP_OUT)/3_place.png: $(TOP_OUT)/3_place.odb flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
		PICTURE_DEF=$(TOP_OUT)/3_place.def PICTURE_FILE=$@ \
		$(OPENROAD) -exit flow/top/picture.tcl > $(TOP_OUT)/logs/3_place_picture.log 2>&1

CLEAN_TARGETS += clean-top
clean-top:
	rm -rf $(TOP_OUT)

# Clock tree, routing and the final layout
TOP_CTS_SCRIPTS := flow/top/cts.tcl flow/top/corners.tcl flow/top/report.tcl flow/top/settings.tcl flow/common/corners.tcl
TOP_ROUTE_SCRIPTS := flow/top/route.tcl flow/top/corners.tcl flow/top/report.tcl flow/top/settings.tcl flow/common/corners.tcl

.PHONY: cts-top route-top final-top gds-top pictures-top

cts-top: $(TOP_OUT)/4_cts.odb
route-top: $(TOP_OUT)/5_route.odb
final-top: $(TOP_OUT)/6_final.def $(addprefix $(TOP_OUT)/6_final_balance_,ss.rpt tt.rpt ff.rpt)
gds-top: $(TOP_OUT)/6_final.gds
pictures-top: $(TOP_OUT)/6_final.png

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(TOP_CTS_SCRIPTS)
	$(top_env) $(call pnr,flow/top/cts.tcl) 2>&1 | tee $(TOP_OUT)/logs/4_cts.log

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/4_cts.odb $(TOP_ROUTE_SCRIPTS)
	$(top_env) $(call pnr,flow/top/route.tcl) 2>&1 | tee $(TOP_OUT)/logs/5_route.log

# Timing ECO on the routed database
$(TOP_OUT)/5_eco.odb: $(TOP_OUT)/5_route.odb flow/top/timing_eco.tcl flow/top/settings.tcl flow/top/corners.tcl
	$(top_env) $(call pnr,flow/top/timing_eco.tcl) 2>&1 | tee $(TOP_OUT)/logs/5_eco.log

# Hold guard at FF on the cells of the timing ECO, where a top sets one
$(TOP_OUT)/5_guard.odb: $(TOP_OUT)/5_eco.odb flow/top/hold_guard.tcl flow/top/settings.tcl
	$(top_env) SDC_FILE=$(abspath constraints/mre_top_func.sdc) $(call pnr,flow/top/hold_guard.tcl) 2>&1 | tee $(TOP_OUT)/logs/5_guard.log

$(TOP_OUT)/6_final.def: $(TOP_OUT)/5_guard.odb flow/top/final.tcl flow/top/channel_rows.tcl
	$(top_env) $(call pnr,flow/top/final.tcl) 2>&1 | tee $(TOP_OUT)/logs/6_final.log

# Clock balance and timing at each corner, one corner a session as sign-off times them
TOP_LATENCY_SCRIPTS := constraints/mre_top_func.sdc flow/top/latency.tcl flow/top/report.tcl flow/top/settings.tcl flow/common/corners.tcl
# The rows step must refuse a layout with a cell at a height that has no row
.PHONY: channel-rows-bad
channel-rows-bad: $(TOP_OUT)/5_route.odb flow/top/channel_rows.tcl tests/cases/channel_rows_cell.tcl
	@mkdir -p $(TOP_OUT)/bad
	@if $(top_env) $(call pnr,tests/cases/channel_rows_cell.tcl) > $(TOP_OUT)/bad/channel_rows.log 2>&1; then \
		tail -n 5 $(TOP_OUT)/bad/channel_rows.log; echo "the rows step accepted a damaged input"; exit 1; \
	fi
	grep '^moved\|FLOW FAIL' $(TOP_OUT)/bad/channel_rows.log
	@grep -q 'FLOW FAIL: channel rows: .* stands at a height that had no row' $(TOP_OUT)/bad/channel_rows.log \
		|| { echo "the rows step failed for another reason"; exit 1; }
	@echo "the rows step failed on its damaged input, as it should"

$(TOP_OUT)/6_final_balance_%.rpt: $(TOP_OUT)/6_final.def $(TOP_LATENCY_SCRIPTS)
	$(top_env) SDC_FILE=$(abspath constraints/mre_top_func.sdc) LATENCY_CORNER=$(shell echo $* | tr a-z A-Z) SLICE_CORNER_LIB=$(abspath $(TOP_SLICE_VIEWS)/mre_slice_$*.lib) \
		$(call pnr,flow/top/latency.tcl) > $(TOP_OUT)/logs/6_balance_$*.log 2>&1

# The slice's own GDS goes in once its flow has written it.
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.def flow/top/gds.py
	PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/top/gds.py -rd def_file=$(TOP_OUT)/6_final.def -rd out=$@ \
		-rd slice_lef=$(TOP_SLICE_LEF) -rd slice_gds=$(TOP_SLICE_GDS) 2>&1 | tee $(TOP_OUT)/logs/6_gds.log

# Clock cells marked on the picture, cropped to the strip around them
TOP_CLOCK_MARKS ?= clk_pin_buffer clk_trunk_root clk_port_tap clk_balance_port_*
.PHONY: clock-picture-top
clock-picture-top: $(TOP_OUT)/6_final_clock.png
$(TOP_OUT)/6_final_clock.png: $(TOP_OUT)/6_final.png flow/top/mark_clock.py
	python3 flow/top/mark_clock.py $(TOP_OUT)/6_final.def $< $@ $(foreach mark,$(TOP_CLOCK_MARKS),'$(mark)')

$(TOP_OUT)/6_final.png: $(TOP_OUT)/6_final.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
		PICTURE_DEF=$(TOP_OUT)/6_final.def PICTURE_FILE=$@ PICTURE_ZOOM_FILE=$(TOP_OUT)/6_final_channel.png \
		$(OPENROAD) -exit flow/top/picture.tcl > $(TOP_OUT)/logs/6_picture.log 2>&1
