# kit views and tool commands

THREADS ?= 8

# kit
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR := $(PLATFORM_DIR)/lef

# Liberty by corner: LVT first, then SLVT and RVT. The macros come last because
# their Liberty is in ns and pF, and the first file read sets the units.
CELL_GROUPS := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib
VT_FLAVOURS := LVT SLVT RVT
MACROS := fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB_DIR)/$(macro).lib)
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(CELL_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)))) $(MACRO_LIBS)
export LIB_FILES_SS := $(call corner_libs,SS)
export LIB_FILES_TT := $(call corner_libs,TT)
export LIB_FILES_FF := $(call corner_libs,FF)
export SLOW_LIB_FILES := $(LIB_FILES_SS)
export FAST_LIB_FILES := $(LIB_FILES_FF)
export LIB_FILES := $(LIB_FILES_SS)

# LEF
export TECH_LEF := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export ADDITIONAL_LEFS := $(foreach macro,$(MACROS),$(KIT_LEF_DIR)/$(macro).lef)

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# counts and timing of a run in folder $(1): the estimate after layout, then
# the worst slack with ideal clocks and unbuffered nets
synth_summary = { sed -n '1,/^$$/p' $(1)/cells.txt; grep -h 'FLOW-04[0-4]' $(1)/synth.log | cut -c1-240; sed -n '2,7p' $(1)/results.txt; } > $(1)/summary.txt; cat $(1)/summary.txt

# reference of the RTL for equivalence, without the scan outputs that only the
# layout drives: $(call reference_run,OUT.v,FINDINGS,SOURCES)
reference_run = $(SYNTH_TOOL) ref --top $(TOP) -G LEAVES=$(LEAVES) $(addprefix --lib ,$(LIB_FILES_SS)) --remove-port scan_out -o $(1) --findings $(2) $(3)

# place and route, with a fixed thread count so that runs repeat
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION = $(shell $(PNR_TOOL) --version)
export OPENROAD_EXE := $(shell command -v $(PNR_TOOL))
# Hold repair options of this layout tool beyond OpenROAD's, read by
# flow/settings.tcl: pad only the ends that miss the hold margin, and keep no
# slack in hand at ends that meet it.
export PNR_HOLD_REPAIR_OPTIONS := -hold_missed_only

# Commands of this layout tool that the metal-only ECO calls: the layer
# range of single nets and trials that can be taken back.
export ECO_TOOL_HOOKS := tools/eco_hooks.tcl

# simulation
SIM_TOOL := poppy
export SIM_RUN = $(SIM_TOOL) sim
SIM_VERSION = $(shell $(SIM_TOOL) --version)
BENCH_SCRIPT := tools/bench.tcl
BENCH_RUN = tclsh $(BENCH_SCRIPT)
BENCH_TIMEOUT_S ?= 600

# equivalence
EQ_TOOL := eqcheck
EQ_VERSION = $(shell $(EQ_TOOL) --version)
EQ_SCRIPTS := tools/eqcheck.tcl tools/strip_outputs.tcl
EQ_BUDGET_S ?= 3600

# Every clock is listed, scan_en is held at 0 and the scan outputs are left
# out, so that a netlist with stitched chains compares in functional mode.
EQ_RUN = tclsh tools/eqcheck.tcl top $(TOP) clocks "clk pclk" constants "scan_en 0" outputs scan_out budget $(EQ_BUDGET_S) threads $(THREADS) libraries "$(LIB_FILES_SS)"

# the tools that every stage needs on the path
TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQ_TOOL)

# short four-state runs of a testbench from X, then the same on a netlist with
# the cells' timing left out: $(CHECK_SIM_RUN) TOP FILES PLUSARGS
CHECK_SIM_THREADS ?= 4
CHECK_SIM_RUN = $(SIM_TOOL) sim --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps --top
CHECK_NETLIST_SIM_RUN = $(SIM_TOOL) sim --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps -nospecify --top

# Scan shift of the routed netlist starts from X with the kit's cell models.
# Their specify blocks only hold zero delays and timing checks, so they are
# turned off.
SCAN_SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --timescale 1ns/1ps --top spgemm_scan_tb

# gate-level simulation of the routed netlist for power activity. The kit's
# flop tables start at random values, as after power-up, because the
# pass-through stages have no reset and the testbench checks their output
# valid from the fourth cycle on.
POWER_SIM_RUN = $(SIM_TOOL) sim --threads $(THREADS) -nospecify -initreg random:1 --timescale 1ns/1ps
