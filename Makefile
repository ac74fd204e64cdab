# Sparse accumulate engine: synthesis, layout and checks

TOP := sae
BUILD := build
FLOW := $(BUILD)/flow
LOGS := $(FLOW)/logs
FLOW_REAL := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/flow

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS_SS := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
MACRO_LIBS := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_32x46.lib

RTL := $(sort $(wildcard rtl/*.v))
PARAMETERS ?=
FLOW_SDC := constraints/func.sdc
FLOW_TEST_SDC := constraints/shift.sdc constraints/capture.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# Outline, fixed at RTL freeze from the trial synthesis
DIE_WIDTH ?= 234.0
DIE_HEIGHT ?= 175.5

export DESIGN_TOP := $(TOP)
export FLOW_BUILD = $(FLOW_REAL)
export FLOW_SDC
export FLOW_TEST_SDC
export DIE_WIDTH
export DIE_HEIGHT

include tools/tools.mk

FLOW_COMMON := flow/common.tcl flow/settings.tcl
PICTURE := env QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
CHECK_PLACED := openroad -no_splash -exit scripts/check_placed.tcl

.PHONY: all synth floorplan scan taps grid global_place scan_chains place clock_tree \
    global_route detail_route eco final views gds handoff ci-flow early model test \
    sources scan-crossings read-views cell-classes hold-classes hold-margin ir ir-report decap-cells decap-regions image final-image unit-image unit-area unit-cells check-placed test-floorplan-cases signoff own-checks proofs gate-mutants unit-benches bench-random ci-signoff ci-benches ci-proofs ci-layout ci-four-state bench-four-state bench-tport-reset bench-tport-review bench-tport-review2 bench-tport-bist-order clean-flow FORCE
.DELETE_ON_ERROR:

all: handoff

# Each stage reruns only when the content of its inputs changes. The
# stamp's recipe always runs, but rewrites the stamp only when the hashes of
# the inputs (and the outline) differ from the last run.
# Two makes run side by side may judge the same stamp at once, so each
# writes its own temporary file and renames it.
define stamp
@mkdir -p $(dir $@) $(LOGS)
@new=$@.new.$$$$; \
{ sha256sum $(filter-out FORCE,$^); echo "outline $(DIE_WIDTH) $(DIE_HEIGHT) parameters $(PARAMETERS)"; } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi
endef

# synthesis
$(FLOW)/synth.inputs: FORCE $(RTL) $(CONSTRAINTS) tools/synth.tcl flow/settings.tcl
	$(stamp)

$(FLOW)/synth/synth.v: $(FLOW)/synth.inputs
	@mkdir -p $(FLOW)/synth
	$(call synthesize,$(FLOW)/synth,$(LOGS)/synth.log)

synth: $(FLOW)/synth/synth.v

# floorplan, scan flops, taps and power grid
export FLOW_NETLIST = $(FLOW_REAL)/synth/synth.v

$(FLOW)/floorplan.inputs: FORCE flow/floorplan.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/synth/synth.v
	$(stamp)
$(FLOW)/1_floorplan.odb: $(FLOW)/floorplan.inputs
	$(call layout,flow/floorplan.tcl,$(LOGS)/1_floorplan.log)

$(FLOW)/scan.inputs: FORCE flow/scan.tcl $(FLOW_COMMON) $(FLOW)/1_floorplan.odb
	$(stamp)
$(FLOW)/2_scan.odb: $(FLOW)/scan.inputs
	$(call layout,flow/scan.tcl,$(LOGS)/2_scan.log)

$(FLOW)/taps.inputs: FORCE flow/taps.tcl $(FLOW_COMMON) $(FLOW)/2_scan.odb
	$(stamp)
$(FLOW)/3_taps.odb: $(FLOW)/taps.inputs
	$(call layout,flow/taps.tcl,$(LOGS)/3_taps.log)

$(FLOW)/grid.inputs: FORCE flow/grid.tcl $(FLOW_COMMON) $(FLOW)/3_taps.odb
	$(stamp)
$(FLOW)/4_grid.odb: $(FLOW)/grid.inputs
	$(call layout,flow/grid.tcl,$(LOGS)/4_grid.log)

scan: $(FLOW)/2_scan.odb
taps: $(FLOW)/3_taps.odb
grid: $(FLOW)/4_grid.odb
floorplan: $(FLOW)/4_grid.odb

# bump sites and supply sources, from the outline and the M9 straps
$(FLOW)/VDD.vsrc: $(FLOW)/4_grid.odb scripts/bump_sources.tcl
	env SOURCES_DEF=$(FLOW)/4_grid.def SOURCES_TOML=signoff/power_sources.toml SOURCES_DIR=$(FLOW) \
	    openroad -no_splash -exit scripts/bump_sources.tcl > $(LOGS)/sources.log 2>&1

sources: $(FLOW)/VDD.vsrc

# sign-off's crossing entry for the scan outputs, from the chains' last flops
# as they are stitched again on the built trees
signoff/scan_crossings.toml: $(FLOW)/8_clock_tree.odb scripts/scan_crossings.py
	$(PYTHON_EXE) scripts/scan_crossings.py --report $(FLOW)/reports/scan_chains.txt --output $@

scan-crossings: signoff/scan_crossings.toml

# placement
$(FLOW)/global_place.inputs: FORCE flow/global_place.tcl scripts/units.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/4_grid.odb
	$(stamp)
$(FLOW)/5_global_place.odb: $(FLOW)/global_place.inputs
	$(call layout,flow/global_place.tcl,$(LOGS)/5_global_place.log)

$(FLOW)/scan_chains.inputs: FORCE flow/scan_chains.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(FLOW)/5_global_place.odb
	$(stamp)
$(FLOW)/6_scan_chains.odb: $(FLOW)/scan_chains.inputs
	$(call layout,flow/scan_chains.tcl,$(LOGS)/6_scan_chains.log)

$(FLOW)/detail_place.inputs: FORCE flow/detail_place.tcl flow/spare_cells.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/6_scan_chains.odb
	$(stamp)
$(FLOW)/7_detail_place.odb: $(FLOW)/detail_place.inputs
	$(call layout,flow/detail_place.tcl,$(LOGS)/7_detail_place.log)
	@cat $(FLOW)/reports/7_setup_slack.rpt

global_place: $(FLOW)/5_global_place.odb
scan_chains: $(FLOW)/6_scan_chains.odb
place: $(FLOW)/7_detail_place.odb

# clock trees and routing
$(FLOW)/clock_tree.inputs: FORCE flow/clock_tree.tcl flow/scan_restitch.tcl flow/scan_stitch.tcl flow/hold_slacks.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/7_detail_place.odb
	$(stamp)
$(FLOW)/8_clock_tree.odb: $(FLOW)/clock_tree.inputs
	$(call layout,flow/clock_tree.tcl,$(LOGS)/8_clock_tree.log)
	@cat $(FLOW)/reports/8_setup_slack.rpt

$(FLOW)/global_route.inputs: FORCE flow/global_route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/8_clock_tree.odb
	$(stamp)
$(FLOW)/9_global_route.odb: $(FLOW)/global_route.inputs
	$(call layout,flow/global_route.tcl,$(LOGS)/9_global_route.log)
	@cat $(FLOW)/reports/9_setup_slack.rpt

$(FLOW)/detail_route.inputs: FORCE flow/detail_route.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/9_global_route.odb
	$(stamp)
$(FLOW)/10_detail_route.odb: $(FLOW)/detail_route.inputs
	$(call layout,flow/detail_route.tcl,$(LOGS)/10_detail_route.log)

$(FLOW)/eco.inputs: FORCE flow/eco.tcl flow/hold_slacks.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW)/10_detail_route.odb
	$(stamp)
$(FLOW)/11_eco.odb: $(FLOW)/eco.inputs
	$(call layout,flow/eco.tcl,$(LOGS)/11_eco.log)
	@cat $(FLOW)/reports/11_setup_slack.rpt

clock_tree: $(FLOW)/8_clock_tree.odb
global_route: $(FLOW)/9_global_route.odb
detail_route: $(FLOW)/10_detail_route.odb
eco: $(FLOW)/11_eco.odb

# finishing and hand-off views
FINAL := $(FLOW)/final
$(FLOW)/final.inputs: FORCE flow/final.tcl flow/decap.tcl scripts/units.tcl $(FLOW_COMMON) $(FLOW)/11_eco.odb
	$(stamp)
$(FLOW)/12_final.odb: $(FLOW)/final.inputs
	$(call layout,flow/final.tcl,$(LOGS)/12_final.log)

# Liberty of each corner and SDC of each mode, each written in a session
# of its own
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift capture bist
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(FINAL)/$(TOP)_$(mode).sdc) $(FINAL)/$(TOP)_scan.def

$(FINAL)/$(TOP)_%.lib: $(FLOW)/12_final.odb flow/views.tcl $(CONSTRAINTS)
	env VIEW_CORNER=$* $(call layout,flow/views.tcl,$(LOGS)/views_$*.log)

$(FINAL)/$(TOP)_%.sdc: $(FLOW)/12_final.odb flow/views.tcl $(CONSTRAINTS)
	env VIEW_MODE=$* $(call layout,flow/views.tcl,$(LOGS)/views_$*.log)

$(FINAL)/$(TOP)_scan.def: $(FLOW)/12_final.odb scripts/scan_def.tcl
	env SCAN_DEF=$@ $(call layout,scripts/scan_def.tcl,$(LOGS)/scan_def.log)

# The GDS is the DEF streamed with the platform's layer map and merged with
# the cells' layouts. The SRAM abstracts have no layout.
$(FINAL)/$(TOP).gds: $(FLOW)/12_final.odb scripts/merge_gds.py
	env MERGE_DEF=$(FINAL)/$(TOP).def MERGE_GDS=$@ MERGE_ALLOW_EMPTY='fake.*' \
	    $(PYTHON_EXE) scripts/merge_gds.py > $(LOGS)/merge_gds.log 2>&1 || { tail -20 $(LOGS)/merge_gds.log; exit 1; }

# The views read back as the chip would read them: abstract and Liberty
# with a test top at each corner, and netlist, parasitics and each mode's
# constraints. A record for the run records, not a check.
VIEW_READS := $(foreach corner,$(VIEW_CORNERS),abstract_$(corner) $(foreach mode,$(VIEW_MODES),$(mode)_$(corner)))

$(FINAL)/read_views/%.log: $(VIEWS) tests/views/read_views.tcl tests/views/view_top.v
	@mkdir -p $(@D)
	env VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_MODE=$(filter-out abstract,$(firstword $(subst _, ,$*))) \
	    $(call layout,tests/views/read_views.tcl,$@.part) && mv $@.part $@

read-views: $(foreach read,$(VIEW_READS),$(FINAL)/read_views/$(read).log)
	@grep -h '^views:' $^

final: $(FLOW)/12_final.odb
views: $(VIEWS)
gds: $(FINAL)/$(TOP).gds
handoff: gds views final-image sources scan-crossings

# early drop estimate on the placed design
ir: $(FLOW)/7_detail_place.odb $(FLOW)/VDD.vsrc
	$(call layout,flow/ir.tcl,$(LOGS)/7_ir.log)
	@grep -E 'Net  |Total power|Worstcase IR drop|Percentage drop' $(LOGS)/7_ir.log

# static drop of the final layout at 1.25 times the power of sign-off's
# workload, kept with the hand-off views
ir-report: $(FLOW)/12_final.odb $(FLOW)/VDD.vsrc flow/ir_final.tcl
	env IR_POWER_REPORT=$(BUILD)/signoff/$(TOP)/power/instances.tsv IR_REPORT=$(FINAL)/ir_1.25x.rpt \
	    $(call layout,flow/ir_final.tcl,$(LOGS)/ir_final.log) || { tail -5 $(LOGS)/ir_final.log; exit 1; }
	@grep -E 'worst drop|^Power' $(FINAL)/ir_1.25x.rpt

# capacitance and leakage of the decap cells and of idle logic cells, in
# ngspice on the kit's netlists and models, outside CI
decap-cells:
	env FLOW_HOME=$(FLOW_HOME) tclsh spice/decap_cells.tcl $(BUILD)/decap_cells

# workload power, free sites and decaps by region of the final layout, from
# the instance powers of sign-off's power check
DECAP_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
decap-regions: $(FLOW)/12_final.odb scripts/decap_regions.tcl flow/decap.tcl decap-cells
	env DECAP_DEF=$(FINAL)/$(TOP).def DECAP_POWER=$(DECAP_POWER) \
	    DECAP_CELLS=$(BUILD)/decap_cells/decap_cells.txt \
	    openroad -no_splash -exit scripts/decap_regions.tcl > $(LOGS)/decap_regions.log 2>&1 \
	    || { tail -5 $(LOGS)/decap_regions.log; exit 1; }
	@sed -n '/^# generated/,$$p' $(LOGS)/decap_regions.log

# layout picture of the placed design
image: $(FLOW)/7_detail_place.odb
	env IMAGE_DEF=$(FLOW)/7_detail_place.def IMAGE_PNG=$(FLOW)/reports/7_detail_place.png \
	    $(PICTURE) flow/image.tcl > $(LOGS)/image.log 2>&1

# routed block and its supply grid, about 800 pixels wide
final-image: $(FLOW)/12_final.odb
	env IMAGE_DEF=$(FINAL)/$(TOP).def IMAGE_PNG=$(FLOW)/reports/final.png IMAGE_WIDTH=800 \
	    $(PICTURE) flow/image.tcl > $(LOGS)/final_image.log 2>&1
	env IMAGE_DEF=$(FINAL)/$(TOP).def IMAGE_PNG=$(FLOW)/reports/grid.png IMAGE_WIDTH=800 IMAGE_GRID=1 \
	    $(PICTURE) flow/image.tcl > $(LOGS)/grid_image.log 2>&1

# hold cells by class of path, on the extracted layout and at the tree stage
# cells of the final layout by class: logic, hold, spare, tap, decap, filler
cell-classes: $(FLOW)/12_final.odb
	@$(call layout,scripts/cell_classes.tcl,$(LOGS)/cell_classes.log); status=$$?; grep '^classes:' $(LOGS)/cell_classes.log; exit $$status

hold-classes: $(FLOW)/11_eco.odb
	env HOLD_STAGE=11_eco HOLD_SPEF=$(FLOW_REAL)/11_eco.spef $(call layout,scripts/hold_classes.tcl,$(LOGS)/hold_classes_11.log)
	env HOLD_STAGE=8_clock_tree $(call layout,scripts/hold_classes.tcl,$(LOGS)/hold_classes_8.log)
	@cat $(FLOW)/reports/hold_classes_11_eco.txt $(FLOW)/reports/hold_classes_8_clock_tree.txt

# change in hold slack from placement estimates to extracted wires, on one
# routed netlist, and between the tree stage and the ECO stage's extraction
hold-margin: $(FLOW)/11_eco.odb
	$(call layout,scripts/hold_slack_change.tcl,$(LOGS)/hold_slack_change.log)
	$(PYTHON_EXE) scripts/hold_margin.py --estimated $(FLOW)/reports/hold_slacks_estimated.txt \
	    --extracted $(FLOW)/reports/hold_slacks_extracted.txt
	$(PYTHON_EXE) scripts/hold_margin.py --estimated $(FLOW)/reports/8_hold_slacks.txt \
	    --extracted $(FLOW)/reports/11_hold_slacks.txt

# placed design coloured by unit, about 600 pixels wide, and each unit's
# cell area inside its planned region
UNIT_SCRIPTS := scripts/units.tcl flow/settings.tcl
unit-image: $(FLOW)/7_detail_place.odb flow/unit_image.tcl $(UNIT_SCRIPTS)
	env IMAGE_DEF=$(FLOW)/7_detail_place.def IMAGE_PNG=doc/images/units.png IMAGE_WIDTH=600 \
	    $(PICTURE) flow/unit_image.tcl > $(LOGS)/unit_image.log 2>&1

unit-area: $(FLOW)/7_detail_place.odb scripts/unit_area.tcl $(UNIT_SCRIPTS)
	env UNITS_DEF=$(FLOW)/7_detail_place.def openroad -no_splash -exit scripts/unit_area.tcl 2>&1 | sed -n '/^# generated/,$$p'

# cells and flip-flops of each unit after synthesis, as the specification's
# table
unit-cells: $(FLOW)/synth/synth.v scripts/unit_cells.tcl $(UNIT_SCRIPTS)
	env UNITS_NETLIST=$(FLOW)/synth/synth.v UNITS_TABLE=$(FLOW)/reports/unit_cells.rst \
	    openroad -no_splash -exit scripts/unit_cells.tcl > $(LOGS)/unit_cells.log 2>&1
	@cat $(FLOW)/reports/unit_cells.rst

# placed design against the floorplan
check-placed: $(FLOW)/7_detail_place.odb
	env CHECK_DEF=$(FLOW)/7_detail_place.def SCAN_STITCHED=1 $(CHECK_PLACED)

# Each case edits a good placement in one way that the check must reject,
# with the fault that it must name.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan/*.tcl))
test-floorplan-cases: $(FLOW)/7_detail_place.odb
	@failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if env CHECK_DEF=$(FLOW)/7_detail_place.def SCAN_STITCHED=1 CHECK_EDIT=$$case \
	        $(CHECK_PLACED) > $(LOGS)/case_$$(basename $$case .tcl).log 2>&1; then \
	        echo "case $$case: accepted, but must be rejected"; failed=1; \
	    elif grep -qE "^FAIL .*$$expect" $(LOGS)/case_$$(basename $$case .tcl).log; then \
	        echo "case $$case: rejected"; \
	    else \
	        echo "case $$case: rejected without '$$expect'"; failed=1; \
	    fi; \
	done; exit $$failed

# CI: through global placement, with constraint, supply, equivalence and
# floorplan checks
$(FLOW)/5_global_place.v: $(FLOW)/5_global_place.odb flow/equivalence_netlist.tcl
	$(call layout,flow/equivalence_netlist.tcl,$(LOGS)/equivalence_netlist.log)

ci-flow: $(FLOW)/5_global_place.odb $(FLOW)/5_global_place.v
	$(call layout,flow/ci_checks.tcl,$(LOGS)/ci_checks.log) || { tail -30 $(LOGS)/ci_checks.log; exit 1; }
	$(call constraint_faults,$(LOGS)/ci_checks.log)
	$(call equivalence,$(FLOW_REAL)/equivalence,$(FLOW)/5_global_place.v,$(FLOW_REAL)/logs/equivalence.log) \
	    || { tail -30 $(FLOW_REAL)/logs/equivalence.log; exit 1; }
	env CHECK_DEF=$(FLOW)/5_global_place.def CHECK_LEGALIZED=0 $(CHECK_PLACED)

# sign-off's early checks on the placed design
early: $(FLOW)/7_detail_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW)/7_detail_place.def --out $(BUILD)/signoff/$(TOP).early

# Whole sign-off of the block, with the project's own checks of the final
# netlist and database running beside it at a few threads. The IR report
# needs the power check's instance powers, so it comes last. Every check
# runs whatever the others give, and make fails if any fails.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS ?= 4
OWN_CHECK_THREADS ?= 3
signoff: handoff
	@mkdir -p $(BUILD)/signoff
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/$(TOP) \
	    > $(BUILD)/signoff/$(TOP).log 2>&1 & block=$$!; \
	$(MAKE) -k TOOL_THREADS=$(OWN_CHECK_THREADS) own-checks > $(BUILD)/signoff/own-checks.log 2>&1 & own=$$!; \
	wait $$own || status=1; wait $$block || status=1; \
	for log in $(TOP) own-checks; do echo "==== $$log"; cat $(BUILD)/signoff/$$log.log; done; \
	$(MAKE) ir-report || status=1; \
	exit $$status

# The project's own checks of the final netlist and database, and the bad
# inputs that each must reject
own-checks: check-scan-shift check-capture check-reset-x check-bist-netlist check-reports \
    test-netlist-cases test-report-cases

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

PROOF_JOBS ?= 8

# mutant equivalence proofs and the properties that they rest on, with the
# bad inputs that must not be proved (tests/formal/mutants.csv)
proofs:
	$(PYTHON_EXE) tests/formal/prove.py --build $(BUILD)/formal --jobs $(PROOF_JOBS)

# stuck-at-1, stuck-at-0 and inverted mutants of every clock gate enable,
# each run through the bench and an idle run with the clocks running
gate-mutants:
	$(PYTHON_EXE) tests/gate_mutants.py --folder $(BUILD)/gate_mutants --output $(BUILD)/gate_mutants.csv \
	    --survivors tests/gate_survivors.csv --threads $(TOOL_THREADS)

# unit benches of the register block, BIST, test port and clock gate, with
# the bad inputs that must fail
unit-benches:
	env SIMULATE="$(SIMULATE)" SIMULATE_RANDOM="$(SIMULATE_RANDOM)" BUILD_DIR=$(abspath $(BUILD))/units_ctrl \
	    PYTHON_EXE=$(PYTHON_EXE) FLOW_HOME=$(FLOW_HOME) bash tests/units/ctrl/run.sh

# top-level bench with every register of the block from a random value
BENCH_TOP := sae_tb
BENCH_FILES := model/sae_model_pkg.sv tb/sae_tb_pkg.sv tb/sae_mem_agent.sv tb/sae_tb_reset_take.sv tb/sae_tb.sv
BENCH_CELLS := tests/units/ctrl/cells/ICGx1_ASAP7_75t_L.v tests/units/ctrl/cells/AO22x2_ASAP7_75t_L.v
BENCH_MACROS := rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_32x46.v
RANDOM_START_TESTS := workload reset_core reset_domains reset_all
RANDOM_START_SEEDS := 1 2

bench-random:
	@mkdir -p $(BUILD)/bench_random
	@failed=0; \
	for seed in $(RANDOM_START_SEEDS); do \
	    for test in $(RANDOM_START_TESTS); do \
	        log=$(BUILD)/bench_random/$$test.seed$$seed.log; \
	        if $(call simulate_random_start,$$seed,+test=$$test,$$log) \
	            && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	            echo "PASS $$test seed $$seed"; \
	        else \
	            echo "FAIL $$test seed $$seed ($$log)"; failed=1; \
	        fi; \
	    done; \
	done; exit $$failed

# every run of sign-off's bench list in the four-state simulator
FOUR_STATE := $(BUILD)/bench_four_state

bench-four-state:
	@mkdir -p $(FOUR_STATE)
	@$(PYTHON_EXE) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(FOUR_STATE)/runs.txt
	@test -s $(FOUR_STATE)/runs.txt || { echo "FAIL no bench runs in design.json"; exit 1; }
	@failed=0; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/+//g; s/ /,/g'); \
	    log=$(FOUR_STATE)/$$name.log; \
	    if $(call simulate_bench,1,$$plusargs,$$log) < /dev/null \
	        && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name ($$log)"; failed=1; \
	    fi; \
	done < $(FOUR_STATE)/runs.txt; exit $$failed

# test=tport_reset and test=tport_review in the four-state simulator, once with the port's reset
# synchronizer taking every change of tp_rst_n on time, and once for each seed of
# TPORT_LATE_SEEDS, from which the bench draws the changes that it takes one edge late. A run
# passes when exactly the cases that tests/cases/TEST_misses.txt lists fail, and fails when one of
# them passes, another case or check fails, or the run does not finish.
TPORT_LATE_SEEDS ?= 1 2 3

# $(call tport_cases,TEST[,MORE_PLUSARGS,SIMULATE])
define tport_cases
@mkdir -p $(FOUR_STATE)
@failed=0; listed=tests/cases/$(1)_misses.txt; \
for seed in none $(TPORT_LATE_SEEDS); do \
    if [ $$seed = none ]; then \
        plusargs="+test=$(1) $(2)"; log=$(FOUR_STATE)/$(1).log; run="test=$(1)"; \
    else \
        plusargs="+test=$(1) $(2) +tp_late_seed=$$seed"; log=$(FOUR_STATE)/$(1).seed$$seed.log; \
        run="test=$(1) with late takes from seed $$seed"; \
    fi; \
    $(call $(or $(3),simulate_bench),1,$$plusargs,$$log) < /dev/null; \
    if ! grep -q '^FIGURE $(1)_cases_missed' $$log; then \
        echo "FAIL $$run did not finish ($$log)"; failed=1; continue; \
    fi; \
    grep -v '^#' $$listed > $$log.listed; \
    sed -n 's/^NOTE \(.*\): failed$$/\1/p' $$log > $$log.missed; \
    if ! cmp -s $$log.listed $$log.missed; then \
        echo "FAIL $$run: the failing cases differ from $$listed (< listed, > failed):"; \
        diff $$log.listed $$log.missed; failed=1; continue; \
    fi; \
    if grep '^ERROR' $$log | grep -v -F -f $$log.listed; then \
        echo "FAIL $$run: errors outside the listed cases ($$log)"; failed=1; continue; \
    fi; \
    if [ -s $$log.missed ]; then \
        echo "EXPECTED MISS $$run: $$(wc -l < $$log.missed) listed cases fail, as $$listed says"; \
    else \
        echo "PASS $$run: every case met, and $$listed lists none"; \
    fi; \
done; exit $$failed
endef

bench-tport-reset:
	$(call tport_cases,tport_reset)

bench-tport-review:
	$(call tport_cases,tport_review)

bench-tport-review2:
	$(call tport_cases,tport_review2)

# test=tport_bist_order forces the RTL synchronizer's first stage, which only the RTL's own
# hierarchy has, so it runs here with the force compiled in and is not in sign-off's bench list.
bench-tport-bist-order:
	$(call tport_cases,tport_bist_order,$(SYNC_FAULTS),simulate_force_bench)

# The test port and reset tests with the bench's models of sae_sync and sae_reset_sync, whose
# first stages may take a change near their edge one edge late, once as the RTL and once for each
# seed of SYNC_LATE_SEEDS, and test=tport_sync with its forced takes. The run as the RTL must print
# what the RTL's own run prints. A run passes when exactly the cases of tests/cases/TEST_misses.txt
# and those that tests/cases/sync_late_misses.txt gives for its seed fail.
SYNC_MODEL_FILES := tb/sae_tb_take_pkg.sv tb/sae_sync_take.sv tb/sae_reset_sync_take.sv
SYNC_BENCH_RTL := $(filter-out rtl/sae_sync.v rtl/sae_reset_sync.v,$(RTL))
SYNC_LATE := $(BUILD)/bench_sync_late
SYNC_LATE_TESTS := tport_reset tport_review tport_review2 reset_core reset_domains reset_all reset_sweep
SYNC_LATE_SEEDS ?= 1 2 3
SYNC_FAULTS := +data_fault=u_data_b +tag_fault=u_tag_b

.PHONY: bench-sync-late
bench-sync-late:
	@mkdir -p $(SYNC_LATE)
	@failed=0; \
	for run in $(foreach test,$(SYNC_LATE_TESTS),$(foreach seed,none $(SYNC_LATE_SEEDS),$(test):$(seed))) tport_sync:none; do \
	    test=$${run%:*}; seed=$${run#*:}; log=$(SYNC_LATE)/$$test.$$seed.log; plusargs=+test=$$test; \
	    if [ $$seed != none ]; then plusargs="$$plusargs +sync_late_seed=$$seed"; fi; \
	    if [ $$test = tport_sync ]; then plusargs="$$plusargs $(SYNC_FAULTS)"; fi; \
	    $(call simulate_sync_bench,$$plusargs,$$log) < /dev/null; \
	    if ! grep -qE '^BENCH (PASS|FAIL)$$' $$log; then \
	        echo "FAIL test=$$test seed $$seed did not finish ($$log)"; failed=1; continue; \
	    fi; \
	    { if [ -f tests/cases/$${test}_misses.txt ]; then grep -v '^#' tests/cases/$${test}_misses.txt; fi; \
	      sed -n "s/^$$test $$seed: //p" tests/cases/sync_late_misses.txt; } | sort -u > $$log.listed; \
	    sed -n 's/^NOTE \(.*\): failed$$/\1/p' $$log | sort -u > $$log.missed; \
	    if ! cmp -s $$log.listed $$log.missed; then \
	        echo "FAIL test=$$test seed $$seed: the failing cases differ from the lists (< listed, > failed):"; \
	        diff $$log.listed $$log.missed; failed=1; continue; \
	    fi; \
	    if grep '^ERROR' $$log | grep -v -F -f $$log.listed; then \
	        echo "FAIL test=$$test seed $$seed: errors outside the listed cases ($$log)"; failed=1; continue; \
	    fi; \
	    if [ ! -s $$log.listed ] && ! grep -qx 'BENCH PASS' $$log; then \
	        echo "FAIL test=$$test seed $$seed: no case listed, but the bench failed ($$log)"; failed=1; continue; \
	    fi; \
	    if [ $$seed = none ] && [ $$test != tport_sync ]; then \
	        $(call simulate_bench,1,+test=$$test,$$log.rtl) < /dev/null; \
	        if ! grep -v '^NOTE synchronizer model:' $$log | cmp -s - $$log.rtl; then \
	            echo "FAIL test=$$test: the model without a seed prints other than the RTL ($$log, $$log.rtl)"; \
	            failed=1; continue; \
	        fi; \
	    fi; \
	    takes=$$(grep -c '^NOTE synchronizer .* taken' $$log); \
	    if [ -s $$log.missed ]; then \
	        echo "EXPECTED MISS test=$$test seed $$seed: $$(wc -l < $$log.missed) listed cases fail, $$takes takes drawn or forced"; \
	    else \
	        echo "PASS test=$$test seed $$seed: every case met, $$takes takes drawn or forced"; \
	    fi; \
	done; exit $$failed

# test=tport_review3 with the bench's synchronizer models and the stuck cells of SYNC_FAULTS. Its
# misses list gives each failing case after the part's ID, as the bench reads it, so that one list
# serves every part. The run passes when exactly the cases listed for the ID that it read fail.
REVIEW3 := $(BUILD)/bench_tport_review3
REVIEW3_MISSES ?= tests/cases/tport_review3_misses.txt

.PHONY: bench-tport-review3
bench-tport-review3:
	@mkdir -p $(REVIEW3)
	@log=$(REVIEW3)/tport_review3.log; \
	$(call simulate_sync_bench,+test=tport_review3 $(SYNC_FAULTS),$$log) < /dev/null; \
	if ! grep -q '^FIGURE tport_review3_cases_missed' $$log; then \
	    echo "FAIL test=tport_review3 did not finish ($$log)"; exit 1; \
	fi; \
	part=$$(sed -n 's/^NOTE part ID \([0-9a-f]\{8\}\)$$/\1/p' $$log); \
	if [ -z "$$part" ]; then echo "FAIL test=tport_review3 printed no part ID ($$log)"; exit 1; fi; \
	sed -n "s/^$$part //p" $(REVIEW3_MISSES) | sort -u > $$log.listed; \
	sed -n 's/^NOTE \(.*\): failed$$/\1/p' $$log | sort -u > $$log.missed; \
	if ! cmp -s $$log.listed $$log.missed; then \
	    echo "FAIL test=tport_review3 on part $$part: the failing cases differ from $(REVIEW3_MISSES) (< listed, > failed):"; \
	    diff $$log.listed $$log.missed; exit 1; \
	fi; \
	if grep '^ERROR' $$log | grep -v -F -f $$log.listed; then \
	    echo "FAIL test=tport_review3 on part $$part: errors outside the listed cases ($$log)"; exit 1; \
	fi; \
	if [ ! -s $$log.listed ] && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "FAIL test=tport_review3 on part $$part: no case listed, but the bench failed ($$log)"; exit 1; \
	fi; \
	echo "PASS test=tport_review3 on part $$part: $$(wc -l < $$log.missed) cases fail, as listed"

# The register write tests with SORT_WINDOW 8, on a copy of the RTL and the reference model whose
# window defaults are set to 8, since sign-off's bench may not override a parameter of the block.
WINDOW8 := $(BUILD)/bench_window8
WINDOW8_TESTS := reload_writes status_writes

.PHONY: bench-window8
bench-window8:
	@rm -rf $(WINDOW8) && mkdir -p $(WINDOW8)
	@sed 's/^  parameter SORT_WINDOW = 4$$/  parameter SORT_WINDOW = 8/' rtl/sae.v > $(WINDOW8)/sae.v
	@sed 's/^  localparam int WINDOW = 4;$$/  localparam int WINDOW = 8;/' model/sae_model_pkg.sv > $(WINDOW8)/sae_model_pkg.sv
	@grep -qx '  parameter SORT_WINDOW = 8' $(WINDOW8)/sae.v && grep -qx '  localparam int WINDOW = 8;' $(WINDOW8)/sae_model_pkg.sv \
	    || { echo "FAIL the copies of rtl/sae.v and the reference model do not set the window to 8"; exit 1; }
	@failed=0; \
	for test in $(WINDOW8_TESTS); do \
	    log=$(WINDOW8)/$$test.log; \
	    if $(call simulate_copy_bench,$(filter-out rtl/sae.v,$(RTL)) $(WINDOW8)/sae.v,$(WINDOW8)/sae_model_pkg.sv,+test=$$test,$$log) < /dev/null \
	        && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS test=$$test with SORT_WINDOW 8"; \
	    else \
	        echo "FAIL test=$$test with SORT_WINDOW 8 ($$log)"; failed=1; \
	    fi; \
	done; exit $$failed

# The one-line faults of tests/cases/bench_faults.txt, each on a copy of its RTL file, through the
# top-level bench in the four-state simulator. A fault is caught when the run finishes and prints
# its case as failed. The target fails on a fault that is not caught, on a run that does not
# finish, and on a list line that does not match the RTL (tests/bench_faults.py).
BENCH_FAULTS := $(BUILD)/bench_faults
FAULT_LIST ?= tests/cases/bench_faults.txt

.PHONY: bench-faults
bench-faults:
	@rm -rf $(BENCH_FAULTS) && mkdir -p $(BENCH_FAULTS)
	@count=$$($(PYTHON_EXE) tests/bench_faults.py count $(FAULT_LIST)) || exit 1; \
	failed=0; \
	for n in $$(seq 1 $$count); do \
	    dir=$(BENCH_FAULTS)/fault$$n; \
	    if ! $(PYTHON_EXE) tests/bench_faults.py apply $(FAULT_LIST) $$n $$dir; then \
	        echo "FAIL fault $$n of $(FAULT_LIST) does not apply"; failed=1; continue; \
	    fi; \
	    file=$$(cat $$dir/file); where=$$(cat $$dir/where); plusargs=$$(cat $$dir/plusargs); case=$$(cat $$dir/case); \
	    rtl="$$(for f in $(RTL); do [ $$f = $$file ] || echo $$f; done) $$dir/$$(basename $$file)"; \
	    $(call simulate_copy_bench,$$rtl,model/sae_model_pkg.sv,$$plusargs,$$dir/bench.log) < /dev/null; \
	    if ! grep -qE '^BENCH (PASS|FAIL)$$' $$dir/bench.log; then \
	        echo "FAIL fault $$n at $$where: the bench did not finish ($$dir/bench.log)"; failed=1; \
	    elif grep -qxF "NOTE $$case: failed" $$dir/bench.log && grep -qx 'BENCH FAIL' $$dir/bench.log; then \
	        echo "CAUGHT fault $$n at $$where by '$$case' ($$plusargs)"; \
	    else \
	        echo "FAIL fault $$n at $$where is not caught by '$$case' ($$dir/bench.log)"; failed=1; \
	    fi; \
	done; exit $$failed

# make bench-faults on the bad inputs of tests/cases/bench_faults_bad.txt, each of which it must
# report as a failure
.PHONY: test-bench-faults
test-bench-faults:
	@log=$(BUILD)/bench_faults_bad.log; \
	if $(MAKE) --no-print-directory BENCH_FAULTS=$(BUILD)/bench_faults_bad FAULT_LIST=tests/cases/bench_faults_bad.txt bench-faults > $$log 2>&1; then \
	    cat $$log; echo "FAIL make bench-faults passed its bad inputs"; exit 1; \
	fi; \
	count=$$($(PYTHON_EXE) tests/bench_faults.py count tests/cases/bench_faults_bad.txt) || exit 1; \
	failed=0; \
	for n in $$(seq 1 $$count); do \
	    if grep -q "^FAIL fault $$n " $$log; then echo "PASS bad input $$n: $$(grep "^FAIL fault $$n " $$log)"; \
	    else echo "FAIL bad input $$n was not reported as a failure ($$log)"; failed=1; fi; \
	done; exit $$failed

# CI: five lines of work run side by side, each with its share of the
# machine's threads and its own log. Every line runs to its end, and the
# logs are printed in turn once all have ended.
CI_LOGS := $(BUILD)/ci
CI_LINES := ci-signoff ci-benches ci-four-state ci-proofs ci-layout

test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j 5 $(CI_LINES) || status=1; \
	for line in $(CI_LINES); do echo "==== $$line"; cat $(CI_LOGS)/$$line.log; done; \
	echo "==== wall times"; cat $(foreach line,$(CI_LINES),$(CI_LOGS)/$(line).time); \
	echo "test: $$(( $$(date +%s) - start )) s"; exit $$status

# $(call ci_line,NAME,COMMANDS)
define ci_line
@start=$$(date +%s); status=0; \
( $(2) ) > $(CI_LOGS)/$(1).log 2>&1 || status=1; \
if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee $(CI_LOGS)/$(1).time; \
exit $$status
endef

# Sign-off's bench, coverage and mutants take most of an hour on the
# machine and run in make signoff. CI runs every bench entry in the
# four-state simulator instead, and sign-off's lock and design checks.
ci-signoff:
	$(call ci_line,$@,signoff run signoff/$(TOP).toml --only lock$(comma)design -j 2 --out $(BUILD)/signoff/$(TOP).ci)

ci-benches:
	$(call ci_line,$@,$(MAKE) -j1 unit-benches && $(MAKE) -j1 bench-random && $(MAKE) -j1 TOOL_THREADS=4 gate-mutants)

ci-four-state:
	$(call ci_line,$@,$(MAKE) -j1 bench-four-state && $(MAKE) -j1 bench-tport-reset && $(MAKE) -j1 bench-tport-review \
	    && $(MAKE) -j1 bench-tport-review2 && $(MAKE) -j1 bench-tport-bist-order && $(MAKE) -j1 bench-sync-late \
	    && $(MAKE) -j1 bench-tport-review3 && $(MAKE) -j1 bench-window8 \
	    && $(MAKE) -j1 bench-faults && $(MAKE) -j1 test-bench-faults)

ci-proofs:
	$(call ci_line,$@,$(MAKE) -j1 PROOF_JOBS=6 proofs)

ci-layout:
	$(call ci_line,$@,$(MAKE) -j1 TOOL_THREADS=4 ci-flow && $(MAKE) -j1 TOOL_THREADS=4 test-floorplan-cases \
	    && $(MAKE) -j1 TOOL_THREADS=4 early && $(MAKE) -j1 -k TOOL_THREADS=4 test-eco-stages)

clean-flow:
	rm -rf $(FLOW)

include tests/netlist/netlist.mk
include scripts/reports/reports.mk
include eco/eco.mk
