# Team tools and how the flow calls them

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Synthesis: $(call synth,TOP,OUT,SDC,RTL,RESET,BOXES)
SYNTH ?= gatesyn
synth = $(SYNTH) --run-record $(2)/1_synth.record.json $(TOOLS_DIR)synth.tcl top=$(1) out=$(2) sdc=$(3) \
	"rtl=$(4)" "reset=$(5)" "boxes=$(6)" threads=$(THREADS) stages=$(2)/1_synth.stages

# Place and route: $(call pnr,SCRIPT)
PNR ?= laypnr
pnr = $(PNR) -exit $(1)

# Simulation: $(call sim,FILELIST,TOP,SEED)
SIM ?= poppy
sim = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# Equivalence of a placed netlist with scan: $(call equiv,TOP,NETLIST,RTL,STAGES,FOLDER,RESET)
EQUIV ?= eqcheck
equiv = SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) $(TOOLS_DIR)equiv.sh $(1) $(2) "$(3)" $(4) $(5) $(6)
