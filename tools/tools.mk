# Tool commands for the flow's steps, included by the Makefile

TOOL_THREADS ?= 8

# synthesis: $(call synthesize,OUTPUT_FOLDER,LOG)
define synthesize
env DESIGN_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) \
    SYNTH_THREADS=$(TOOL_THREADS) SYNTH_PARAMETERS="$(PARAMETERS)" \
    gatesyn tools/synth.tcl > $(2) 2>&1
@grep -E 'FLOW-040' $(2)
endef

# layout: $(call layout,SCRIPT,LOG)
# The ECO stage's hold repair pads only the ends that miss its margin. The
# layout tool pads ends that meet it as well unless told otherwise, which
# took 1,584 delay cells for four failing ends on the first build with spare
# cells.
ECO_HOLD_OPTIONS := -hold_missed_only

# A metal-only change keeps its nets to its layers through a hook.
ECO_ROUTE_HOOK := tools/eco_route.tcl

define layout
env ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" ECO_ROUTE_HOOK="$(ECO_ROUTE_HOOK)" laypnr -threads $(TOOL_THREADS) -no_splash -exit $(1) > $(2) 2>&1
endef

# A constraint that names nothing shows as one of these warnings when the
# layout tool reads the SDC: $(call constraint_faults,LOG)
define constraint_faults
! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|is dropped)' $(1)
endef

# equivalence of the last netlist of the CI flow with the RTL
# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level
# down. Scan enable is held low and the scan outputs are taken off both
# sides until the chains are stitched. Both designs start from all three
# resets held for eight cycles, long enough for the reset synchronizers.
EQUIVALENCE_WALL ?= 900

# $(call equivalence,FOLDER,NETLIST,LOG)
define equivalence
rm -rf $(1)/reference $(1)/candidate && mkdir -p $(1)/reference $(1)/candidate
cp $(2) $(1)/candidate/netlist.v
gatesyn ref --top $(TOP) $(foreach lib,$(CELL_LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
    --remove-port scan_out -o $(1)/reference/rtl.v $(RTL) > $(3) 2>&1
printf '%s\n' \
    "input_paths:" \
    "  - ['reference/rtl.v', 'reference/rtl.v.boxes']" \
    "  - ['candidate/netlist.v', 'reference/rtl.v.boxes']" \
    "verilog_design1_top: '$(TOP)'" \
    "verilog_design2_top: '$(TOP)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(CELL_LIBS_SS) $(MACRO_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'cfg_clk', 'scan_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "reset: {core_rst_n: 0, cfg_rst_n: 0, tp_rst_n: 0}" \
    "reset_cycles: 8" \
    "hints: ['$(FLOW_REAL)/synth/stages']" \
    "budget_wall_s: $(EQUIVALENCE_WALL)" \
    "threads: $(TOOL_THREADS)" > $(1)/job.yaml
cd $(1) && eqcheck --config job.yaml >> $(3) 2>&1
endef

comma := ,
space := $(subst ,, )

# netlist simulation: $(call simulate_netlist,FILE_LIST,TOP,FOLDER,LOG,PLUSARGS,MACROS)
# Every register and memory starts unknown, since the simulator runs in four
# states and no option gives them initial values. The netlist and the cell
# models carry no timescale of their own, so they take the testbench's.
NETLIST_SIM_THREADS ?= 4

define simulate_netlist
poppy sim -f $(1) --top $(2) --threads $(NETLIST_SIM_THREADS) --cache $(3)/cache --timescale 1ns/1ps \
    $(foreach macro,$(6),+define+$(macro)) $(5) > $(4) 2>&1
endef

# unit benches (tests/units/ctrl/run.sh): TOP SEED FILE... [+PLUSARG...],
# and MODULE TOP SEED FILE... with every register of MODULE from a random
# value
SIMULATE = $(abspath tools/simulate.sh)
SIMULATE_RANDOM = $(abspath tools/simulate.sh) --random

# top-level bench with every register of the block from a random value:
# $(call simulate_random_start,SEED,PLUSARGS,LOG)
define simulate_random_start
poppy sim --top $(BENCH_TOP) --seed $(1) --two-state=random:$(1) --two-state-module $(TOP) --threads 1 \
    --timescale 1ns/1ps -Itb $(BENCH_CELLS) $(BENCH_MACROS) $(RTL) $(BENCH_FILES) $(2) > $(3) 2>&1
endef

# top-level bench from the testbench's own start state:
# $(call simulate_bench,SEED,PLUSARGS,LOG)
define simulate_bench
poppy sim --top $(BENCH_TOP) --seed $(1) --threads 1 --timescale 1ns/1ps -Itb $(BENCH_CELLS) $(BENCH_MACROS) \
    $(RTL) $(BENCH_FILES) $(2) > $(3) 2>&1
endef

# top-level bench on a copy of the block's RTL and of the reference model:
# $(call simulate_copy_bench,RTL_FILES,MODEL,PLUSARGS,LOG)
define simulate_copy_bench
poppy sim --top $(BENCH_TOP) --seed 1 --threads 1 --timescale 1ns/1ps -Itb $(BENCH_CELLS) $(BENCH_MACROS) \
    $(1) $(2) $(filter-out model/sae_model_pkg.sv,$(BENCH_FILES)) $(3) > $(4) 2>&1
endef

# top-level bench with the force on the RTL synchronizer's first stage compiled in:
# $(call simulate_force_bench,SEED,PLUSARGS,LOG)
define simulate_force_bench
poppy sim --top $(BENCH_TOP) --seed $(1) --threads 1 --timescale 1ns/1ps -Itb +define+SAE_BENCH_FORCE $(BENCH_CELLS) \
    $(BENCH_MACROS) $(RTL) $(BENCH_FILES) $(2) > $(3) 2>&1
endef

# top-level bench with the bench's synchronizer models in place of the RTL's:
# $(call simulate_sync_bench,PLUSARGS,LOG)
define simulate_sync_bench
poppy sim --top $(BENCH_TOP) --seed 1 --threads 1 --timescale 1ns/1ps -Itb +define+SAE_SYNC_MODEL $(BENCH_CELLS) \
    $(BENCH_MACROS) $(SYNC_BENCH_RTL) $(SYNC_MODEL_FILES) $(BENCH_FILES) $(1) > $(2) 2>&1
endef
