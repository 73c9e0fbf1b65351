# Slice partition: synthesis, floorplan and placement

SLICE_OUT := build/slice
SLICE_RTL ?= rtl/mre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC ?= constraints/mre_slice_flow.sdc
SLICE_SDC_SOURCED := $(filter-out $(SLICE_SDC),$(sort $(wildcard constraints/mre_slice_*.sdc)))
SLICE_SETTINGS := flow/slice/settings.tcl
# Pins copied from another layout's DEF instead of placed, for a grade that keeps them
SLICE_PINS_DEF ?=
# 1 switches the spare stage on, for the spare base
SLICE_SPARES ?=
# The memory clock step: leaf hangs each macro's clock pin on a register leaf
# through a buffer of its own, gated hangs each memory's clock gate (revision D)
SLICE_MACRO_CLOCKS ?= leaf
SLICE_SPARE_SCRIPTS := $(if $(SLICE_SPARES),flow/common/spares.tcl flow/slice/spares.tcl)
# Patterns of the CTRL flops whose centre takes two spare groups (empty keeps the stage's own)
SLICE_SPARE_CTRL_FLOPS ?=
# A member-pick flop farther than this from its lane's spare group, in um, takes a group of its own (empty: none)
SLICE_SPARE_PICK_REACH ?=
# 1 keeps every port's own net out of repair after the clock tree, so that no port loses its buffer
SLICE_KEEP_PORT_BUFFERS ?=
# The floorplan: the lane row of the released slices, or columns for the three-lane derivative
SLICE_FLOORPLAN ?= rows
SLICE_FLOORPLAN_SCRIPT := $(if $(filter columns,$(SLICE_FLOORPLAN)),flow/slice/floorplan_columns.tcl,flow/slice/floorplan.tcl)
SLICE_FLOORPLAN_SCRIPTS := $(SLICE_FLOORPLAN_SCRIPT) \
	$(addprefix flow/slice/,$(if $(filter columns,$(SLICE_FLOORPLAN)),columns.tcl pins_columns.tcl,macros.tcl pins.tcl) pdn.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_swap.tcl)
SLICE_PLACE_SCRIPTS := $(addprefix flow/slice/,place.tcl report.tcl channels.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_stitch.tcl)

slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(SLICE_OUT)) DESIGN=mre_slice \
	NETLIST=$(abspath $(SLICE_OUT)/1_synth.v) SDC_FILE=$(abspath $(SLICE_SDC)) \
	FIXED_FLOPS=$(abspath $(SLICE_OUT)/1_synth.fixed_flops) THREADS=$(THREADS) PINS_DEF=$(SLICE_PINS_DEF) SPARES=$(SLICE_SPARES) \
	MACRO_CLOCKS=$(SLICE_MACRO_CLOCKS) SPARE_CTRL_FLOPS="$(SLICE_SPARE_CTRL_FLOPS)" KEEP_PORT_BUFFERS=$(SLICE_KEEP_PORT_BUFFERS) \
	SPARE_PICK_REACH=$(SLICE_SPARE_PICK_REACH) ECO_VT_MARGIN=$(SLICE_ECO_VT_MARGIN)

.PHONY: synth-slice floorplan-slice place-slice picture-slice equiv-slice clean-slice

synth-slice: $(SLICE_OUT)/1_synth.v
floorplan-slice: $(SLICE_OUT)/2_floorplan.odb
place-slice: $(SLICE_OUT)/3_place.odb $(SLICE_OUT)/3_place.png
picture-slice: $(SLICE_OUT)/3_place.png

# Stamps hold the hash of each stage's inputs
$(SLICE_OUT)/stamps/synth: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SYNTH_INPUTS),$(THREADS) $(MRE_PERIOD))

$(SLICE_OUT)/stamps/floorplan: $(SLICE_OUT)/1_synth.v FORCE
	$(call content_stamp,$(SLICE_OUT)/1_synth.v $(SLICE_OUT)/1_synth.fixed_flops $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SLICE_SETTINGS) $(SLICE_FLOORPLAN_SCRIPTS) $(SLICE_PINS_DEF) $(if $(SLICE_PINS_DEF),flow/common/pins_from.tcl),$(THREADS) $(MRE_PERIOD))

$(SLICE_OUT)/stamps/place: $(SLICE_OUT)/2_floorplan.odb FORCE
	$(call content_stamp,$(SLICE_OUT)/2_floorplan.def $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SLICE_SETTINGS) $(SLICE_PLACE_SCRIPTS) $(SLICE_SPARE_SCRIPTS),$(THREADS) $(MRE_PERIOD)$(if $(SLICE_SPARES), spares)$(if $(SLICE_SPARE_CTRL_FLOPS), $(SLICE_SPARE_CTRL_FLOPS))$(if $(SLICE_SPARE_PICK_REACH), reach $(SLICE_SPARE_PICK_REACH)))

# Synthesis
$(SLICE_OUT)/1_synth.v: $(SLICE_OUT)/stamps/synth
	@mkdir -p $(SLICE_OUT)/logs
	rm -rf $(SLICE_OUT)/1_synth.stages
	PLATFORM_DIR=$(PLATFORM_DIR) $(call synth,mre_slice,$(SLICE_OUT),$(SLICE_SDC),$(SLICE_RTL),rst,) \
		2>&1 | tee $(SLICE_OUT)/logs/1_synth.log
	touch $@

# Floorplan, pins, grid and scan swap
$(SLICE_OUT)/2_floorplan.odb: $(SLICE_OUT)/stamps/floorplan
	@mkdir -p $(SLICE_OUT)/logs
	$(slice_env) $(call pnr,$(SLICE_FLOORPLAN_SCRIPT)) 2>&1 | tee $(SLICE_OUT)/logs/2_floorplan.log

# Placement, scan stitching and reports
$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/stamps/place
	@mkdir -p $(SLICE_OUT)/logs
	$(slice_env) $(call pnr,flow/slice/place.tcl) 2>&1 | tee $(SLICE_OUT)/logs/3_place.log

$(SLICE_OUT)/3_place.png: $(SLICE_OUT)/3_place.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(SLICE_OUT)/3_place.def PICTURE_FILE=$@ \
		$(OPENROAD) -exit flow/common/picture.tcl > $(SLICE_OUT)/logs/3_place_picture.log 2>&1

# Equivalence of the placed netlist with the RTL
equiv-slice: $(SLICE_OUT)/3_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(call equiv,mre_slice,$(SLICE_OUT)/3_place.v,$(SLICE_RTL),$(SLICE_OUT)/1_synth.stages,$(SLICE_OUT)/equiv,rst=1) \
		2>&1 | tee $(SLICE_OUT)/logs/4_equiv.log

CLEAN_TARGETS += clean-slice
clean-slice:
	rm -rf $(SLICE_OUT)

# Views for the top, one session for each corner
SLICE_VIEWS := $(SLICE_OUT)/views
SLICE_VIEW_SOURCE ?= 6_final
SLICE_VIEW_SCRIPTS := flow/slice/views.tcl $(addprefix flow/common/,corners.tcl checks.tcl)

.PHONY: views-slice
views-slice: $(addprefix $(SLICE_VIEWS)/mre_slice_,ss.lib tt.lib ff.lib)

$(SLICE_VIEWS)/mre_slice_ss.lib: $(SLICE_VIEWS)/mre_slice.lef
	@test -f $@

$(SLICE_VIEWS)/mre_slice.lef: $(SLICE_OUT)/$(SLICE_VIEW_SOURCE).odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(SLICE_VIEWS) $(SLICE_OUT)/logs
	$(slice_env) MRE_VIEWS=1 VIEWS_DIR=$(abspath $(SLICE_VIEWS)) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) VIEW_CORNER=SS \
		THREADS=2 $(call pnr,flow/slice/views.tcl) > $(SLICE_OUT)/logs/views_ss.log 2>&1

$(SLICE_VIEWS)/mre_slice_tt.lib $(SLICE_VIEWS)/mre_slice_ff.lib: $(SLICE_VIEWS)/mre_slice_%.lib: $(SLICE_OUT)/$(SLICE_VIEW_SOURCE).odb $(SLICE_VIEW_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	@mkdir -p $(SLICE_VIEWS) $(SLICE_OUT)/logs
	$(slice_env) MRE_VIEWS=1 VIEWS_DIR=$(abspath $(SLICE_VIEWS)) VIEW_SOURCE=$(SLICE_VIEW_SOURCE) \
		VIEW_CORNER=$(shell echo $* | tr a-z A-Z) THREADS=2 $(call pnr,flow/slice/views.tcl) > $(SLICE_OUT)/logs/views_$*.log 2>&1

# Clock tree, routing and the final database
SLICE_CTS_SCRIPTS := $(addprefix flow/slice/,cts.tcl settings.tcl) $(addprefix flow/common/,corners.tcl checks.tcl timing_report.tcl vt_swap.tcl) \
	$(if $(filter gated,$(SLICE_MACRO_CLOCKS)),flow/slice/macro_clock_gates.tcl)
SLICE_ROUTE_SCRIPTS := $(addprefix flow/slice/,route.tcl channels.tcl settings.tcl) $(addprefix flow/common/,corners.tcl checks.tcl timing_report.tcl vt_swap.tcl)

.PHONY: cts-slice route-slice gds-slice final-slice
cts-slice: $(SLICE_OUT)/4_cts.odb
route-slice: $(SLICE_OUT)/6_final.odb
gds-slice: $(SLICE_OUT)/6_final.gds
final-slice: $(SLICE_OUT)/6_final.gds $(SLICE_OUT)/6_final.png views-slice

$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/3_place.odb $(SLICE_CTS_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	$(slice_env) $(call pnr,flow/slice/cts.tcl) 2>&1 | tee $(SLICE_OUT)/logs/4_cts.log

# A setup margin in SLICE_ECO_VT_MARGIN (ps) adds a timing ECO on the routed database
SLICE_ECO_VT_MARGIN ?=
ifeq ($(SLICE_ECO_VT_MARGIN),)
$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/4_cts.odb $(SLICE_ROUTE_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	$(slice_env) $(call pnr,flow/slice/route.tcl) 2>&1 | tee $(SLICE_OUT)/logs/5_route.log
else
$(SLICE_OUT)/5_route.odb: $(SLICE_OUT)/4_cts.odb $(SLICE_ROUTE_SCRIPTS) $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	$(slice_env) $(call pnr,flow/slice/route.tcl) 2>&1 | tee $(SLICE_OUT)/logs/5_route.log

$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/5_route.odb flow/slice/timing_eco.tcl flow/slice/channels.tcl flow/slice/settings.tcl $(SLICE_SDC) $(SLICE_SDC_SOURCED)
	$(slice_env) $(call pnr,flow/slice/timing_eco.tcl) 2>&1 | tee $(SLICE_OUT)/logs/5_eco.log
endif

# GDS from the routed DEF, with the kit's cell layouts
SLICE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SLICE_GDS_LIBRARIES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

$(SLICE_OUT)/6_final.def: $(SLICE_OUT)/6_final.odb
	@test -f $@

$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.def flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py mre_slice $< $@ $(PLATFORM_DIR) $(SLICE_LEFS) -- $(SLICE_GDS_LIBRARIES) \
		2>&1 | tee $(SLICE_OUT)/logs/6_gds.log

# Pictures of the routed slice
$(SLICE_OUT)/6_final.png: $(SLICE_OUT)/6_final.def flow/slice/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_FILE=$@ \
		PICTURE_ZOOM_FILE=$(SLICE_OUT)/6_final_channels.png $(OPENROAD) -exit flow/slice/picture.tcl \
		> $(SLICE_OUT)/logs/6_final_picture.log 2>&1

# Congestion map of the slice at global route, from the router's guides
$(SLICE_OUT)/5_congestion.png: $(SLICE_OUT)/6_final.odb flow/slice/congestion_map.py
	$(PYTHON_EXE) flow/slice/congestion_map.py $(SLICE_OUT)/5_1_grt.guide $(SLICE_OUT)/4_cts.def \
		$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $@ | tee $(SLICE_OUT)/logs/5_congestion.log
