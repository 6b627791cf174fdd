# ---------------------------------------------------------------------------
# tools.mk  Command lines of the four design tools
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

THREADS       ?= 8
SYNTH_THREADS ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Slow-corner libraries in the order that synthesis reads them: the LVT
# sequential file first, since it sets the units (ps, fF) and gives every
# flop and clock gate, then LVT and SLVT logic, and the macro's view last
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS   = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
               $(foreach vt,LVT SLVT, \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
               $(LIB_DIR)/fakeram_256x128.lib
export SYNTH_LIBS

# tools/synth.tcl takes the source list, the constraints and the output folder
GATESYN   = gatesyn
SYNTH     = $(GATESYN) tools/synth.tcl
SYNTH_REF = $(GATESYN) ref

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# A stage runs as '$(PNR) flow/STAGE.tcl' from the project root
PNR = laypnr -exit -no_splash -threads $(THREADS)

# Steps in the layout tool's own commands, which the flow's settings source
LAYOUT_PROCS = tools/layout.tcl
export LAYOUT_PROCS

# The layout tool draws no picture, so the open timer's GUI renders the DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

POPPY     = poppy
SIMULATE  = $(POPPY) sim --threads 1
SIM_SEED ?= 1

# Compile a file list and run one top: $(call simulate_top,FILE_LIST,TOP)
simulate_top = $(SIMULATE) -f $(1) --top $(2) --seed $(SIM_SEED)

# The reset and scan checks run in four states on two threads; the netlist
# runs without the timing paths and checks of its cell models
CHECK_THREADS   ?= 2
XCHECK_SIMULATE  = $(POPPY) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED)
SCAN_SIMULATE    = $(POPPY) sim --threads $(CHECK_THREADS) --seed $(SIM_SEED) -nospecify

# The power run simulates the final netlist on four threads, also without
# the timing paths of its cell models
POWER_THREADS  ?= 4
POWER_SIMULATE  = $(POPPY) sim --threads $(POWER_THREADS) --seed $(SIM_SEED) -nospecify

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real build folder with its inputs in in/; the macro is
# compared at its pins, scan is held off, and the taps, fill and decaps,
# which have no function, are dropped; layout may resize flops into SLVT, so
# that file is read as well
EQUIVALENCE         = eqcheck
EQUIVALENCE_THREADS = 8
EQUIVALENCE_WALL_S  = 1800
EQUIVALENCE_LIBS    = $(SYNTH_LIBS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib

define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['in/hints']
threads: $(EQUIVALENCE_THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
endef
comma := ,
export EQUIVALENCE_JOB

# A changed netlist against one that the job above has proved against the
# RTL: both are gate netlists, so no hints, and clock gates stand for the
# enables of their flops, since the two may group the flops under different
# gates
define NETLIST_EQUIVALENCE_JOB
input_paths: ['in/golden.v', 'in/netlist.v']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))]
mode: replace
golden_x: free
clock_gates: as_enables
clock: ['clk', 'cfg_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
threads: $(EQUIVALENCE_THREADS)
budget_wall_s: $(EQUIVALENCE_WALL_S)
endef
export NETLIST_EQUIVALENCE_JOB
