# Slice partition: synthesis, floorplan and placement

SLICE_OUT := build/slice
SLICE_RTL ?= rtl/mre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SDC ?= constraints/mre_slice_flow.sdc
SLICE_SDC_SOURCED := $(filter-out $(SLICE_SDC),$(sort $(wildcard constraints/mre_slice_*.sdc)))
SLICE_SETTINGS := flow/slice/settings.tcl
SLICE_FLOORPLAN_SCRIPTS := $(addprefix flow/slice/,floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_swap.tcl)
SLICE_PLACE_SCRIPTS := $(addprefix flow/slice/,place.tcl report.tcl) \
	$(addprefix flow/common/,read_libraries.tcl checks.tcl scan_stitch.tcl)

slice_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(SLICE_OUT)) DESIGN=mre_slice \
	NETLIST=$(abspath $(SLICE_OUT)/1_synth.v) SDC_FILE=$(abspath $(SLICE_SDC)) \
	FIXED_FLOPS=$(abspath $(SLICE_OUT)/1_synth.fixed_flops) THREADS=$(THREADS)

.PHONY: synth-slice floorplan-slice place-slice picture-slice equiv-slice clean-slice

synth-slice: $(SLICE_OUT)/1_synth.v
floorplan-slice: $(SLICE_OUT)/2_floorplan.odb
place-slice: $(SLICE_OUT)/3_place.odb $(SLICE_OUT)/3_place.png
picture-slice: $(SLICE_OUT)/3_place.png

# Stamps hold the hash of each stage's inputs
$(SLICE_OUT)/stamps/synth: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SYNTH_INPUTS),$(THREADS))

$(SLICE_OUT)/stamps/floorplan: $(SLICE_OUT)/1_synth.v FORCE
	$(call content_stamp,$(SLICE_OUT)/1_synth.v $(SLICE_OUT)/1_synth.fixed_flops $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SLICE_SETTINGS) $(SLICE_FLOORPLAN_SCRIPTS),$(THREADS))

$(SLICE_OUT)/stamps/place: $(SLICE_OUT)/2_floorplan.odb FORCE
	$(call content_stamp,$(SLICE_OUT)/2_floorplan.def $(SLICE_SDC) $(SLICE_SDC_SOURCED) $(SLICE_SETTINGS) $(SLICE_PLACE_SCRIPTS),$(THREADS))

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
	$(slice_env) $(call pnr,flow/slice/floorplan.tcl) 2>&1 | tee $(SLICE_OUT)/logs/2_floorplan.log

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
