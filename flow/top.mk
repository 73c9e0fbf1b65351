# Top level: synthesis, floorplan and placement, with the slices as a hardened block

TOP_OUT := build/top
TOP_RTL ?= rtl/mre_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC ?= constraints/mre_top_flow.sdc
TOP_SDC_SOURCED := $(filter-out $(TOP_SDC),$(sort $(wildcard constraints/mre_top_*.sdc)))
TOP_LAYOUT_SCRIPTS := $(sort $(wildcard flow/top/*.tcl flow/common/*.tcl))

# Views of the slice. Until the slice flow writes its own, a stand-in made from
# the planned outline and the partition budgets takes their place.
TOP_SLICE_LEF ?= $(TOP_OUT)/slice/mre_slice.lef
TOP_SLICE_LIB ?= $(TOP_OUT)/slice/mre_slice_ss.lib

# The top runs beside the slice, so it takes fewer threads.
TOP_THREADS ?= 4

top_env = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(abspath $(TOP_OUT)) DESIGN=mre_top \
	NETLIST=$(abspath $(TOP_OUT)/1_synth.v) SDC_FILE=$(abspath $(TOP_SDC)) \
	FIXED_FLOPS=$(abspath $(TOP_OUT)/1_synth.fixed_flops) THREADS=$(TOP_THREADS) \
	SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) SLICE_LIB=$(abspath $(TOP_SLICE_LIB))

.PHONY: synth-top floorplan-top place-top picture-top clean-top

synth-top: $(TOP_OUT)/1_synth.v
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb $(TOP_OUT)/3_place.png
picture-top: $(TOP_OUT)/3_place.png

# Stand-in views of the slice
$(TOP_OUT)/slice/mre_slice.lef $(TOP_OUT)/slice/mre_slice_ss.lib &: flow/top/slice_standin.tcl
	tclsh flow/top/slice_standin.tcl $(TOP_OUT)/slice

# Stamps hold the hash of each stage's inputs
$(TOP_OUT)/stamps/synth: FORCE
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_SDC_SOURCED) $(SYNTH_INPUTS),$(TOP_THREADS))

$(TOP_OUT)/stamps/floorplan: $(TOP_OUT)/1_synth.v $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) FORCE
	$(call content_stamp,$(TOP_OUT)/1_synth.v $(TOP_OUT)/1_synth.fixed_flops $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_LAYOUT_SCRIPTS),$(TOP_THREADS))

$(TOP_OUT)/stamps/place: $(TOP_OUT)/2_floorplan.odb FORCE
	$(call content_stamp,$(TOP_OUT)/2_floorplan.def $(TOP_SDC) $(TOP_SDC_SOURCED) $(TOP_LAYOUT_SCRIPTS),$(TOP_THREADS))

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
