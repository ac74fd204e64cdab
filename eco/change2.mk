# Metal-only change 2 on the release 1.3 layout. The frozen sources stay as
# they are; the patches in eco/ apply to a copy under the build folder,
# which has its own build folder for its synthesis, benches and views.
# Included by the Makefile.

ECO_NAME := $(TOP)_eco2
ECO_BUILD := $(BUILD)/eco
ECO_BUILD_ABS := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_COPY_BUILD := $(ECO_BUILD_ABS)/build
ECO_FLOW := $(ECO_BUILD)/build/flow
ECO_FLOW_ABS := $(ECO_COPY_BUILD)/flow
ECO_FINAL := $(ECO_FLOW)/final
ECO_PATCHES := eco/rtl.patch $(filter-out eco/rtl.patch,$(sort $(wildcard eco/*.patch)))
ECO_SOURCES := Makefile design.json rtl tb model tests tools scripts flow constraints signoff spice eco
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_COPY_BUILD) TOOL_THREADS=$(TOOL_THREADS)

.PHONY: eco-src eco-synth eco-layout eco-views eco-handoff eco-layers eco-check-placed eco-ir-report \
    eco-own-checks eco-checks eco-timing eco-read-views eco-cell-classes eco-gate-mutants eco-unit-benches \
    eco-bench-random eco-bench-four-state eco-bench-tport-reset eco-bench-tport-review eco-bench-tport-review2 \
    eco-bench-sync-late eco-bench-tport-bist-order eco-bench

# patched copy
$(ECO_BUILD)/src.inputs: FORCE $(ECO_PATCHES)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; \
	{ find $(ECO_SOURCES) -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# The copy is made beside the old one and then takes its place, so that a
# run that reads the old one never finds it half made.
$(ECO_SRC)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC).new $(ECO_SRC).old && mkdir -p $(ECO_SRC).new
	cp -a $(ECO_SOURCES) $(ECO_SRC).new/
	find $(ECO_SRC).new -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC).new < $$patch || exit 1; done
	if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	mv $(ECO_SRC).new $(ECO_SRC) && rm -rf $(ECO_SRC).old

$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json eco/design_json.py
	$(PYTHON_EXE) eco/design_json.py --copy $(ECO_SRC) --output $@

eco-src: $(ECO_BUILD)/design.json

# synthesis of the patched RTL
eco-synth: eco-src
	$(ECO_MAKE) synth

# benches of the patched copy
eco-unit-benches: eco-src
	$(ECO_MAKE) unit-benches
eco-bench-random: eco-src
	$(ECO_MAKE) bench-random
eco-bench-four-state: eco-src
	$(ECO_MAKE) bench-four-state
eco-bench-tport-reset: eco-src
	$(ECO_MAKE) bench-tport-reset
eco-bench-tport-review: eco-src
	$(ECO_MAKE) bench-tport-review
eco-bench-tport-review2: eco-src
	$(ECO_MAKE) bench-tport-review2
eco-bench-sync-late: eco-src
	$(ECO_MAKE) bench-sync-late
eco-bench-tport-bist-order: eco-src
	$(ECO_MAKE) bench-tport-bist-order
eco-gate-mutants: eco-src
	$(ECO_MAKE) gate-mutants

# every bench of the copy that CI runs on the base
eco-bench: eco-unit-benches eco-bench-four-state eco-bench-tport-reset eco-bench-tport-review eco-bench-tport-review2 \
    eco-bench-sync-late eco-bench-tport-bist-order

# change stage on a copy of the routed database of release 1.3, with the
# reports of the frozen build that the copy's checks read
ECO_STAGE_INPUTS := eco/metal2.tcl eco/spares.tcl eco/abstract.tcl $(ECO_ROUTE_HOOK) $(FLOW_COMMON) $(CONSTRAINTS) \
    $(FLOW)/12_final.odb

$(ECO_FLOW)/eco.inputs: FORCE $(ECO_STAGE_INPUTS)
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv -f $$new $@; fi

# The router's result follows its thread count, so the change is routed at
# a count of its own, whatever the flow's. The count is private, so that a
# base layout built on the way keeps the flow's.
$(ECO_FLOW)/12_final.odb: private TOOL_THREADS := 4
$(ECO_FLOW)/12_final.odb: $(ECO_FLOW)/eco.inputs
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports $(ECO_FLOW)/final
	cp $(FLOW)/12_final.odb $(ECO_FLOW)/12_base.odb
	cp $(FLOW)/4_grid.odb $(FLOW)/4_grid.def $(FLOW)/VDD.vsrc $(FLOW)/VSS.vsrc $(ECO_FLOW)/
	cp $(FLOW)/reports/scan_chains.txt $(ECO_FLOW)/reports/
	env FLOW_BUILD=$(ECO_FLOW_ABS) $(call layout,eco/metal2.tcl,$(ECO_FLOW)/logs/eco2.log) \
	    || { tail -30 $(ECO_FLOW)/logs/eco2.log; exit 1; }
	@grep '^eco:' $(ECO_FLOW)/logs/eco2.log

eco-layout: $(ECO_FLOW)/12_final.odb

# hand-off views of the changed layout, by the frozen flow's view scripts
# on the changed database, each in a session of its own
ECO_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(ECO_FINAL)/$(TOP)_$(corner).lib) \
    $(foreach mode,$(VIEW_MODES),$(ECO_FINAL)/$(TOP)_$(mode).sdc) $(ECO_FINAL)/$(TOP)_scan.def

$(ECO_FINAL)/$(TOP)_%.lib: $(ECO_FLOW)/12_final.odb flow/views.tcl $(CONSTRAINTS)
	env FLOW_BUILD=$(ECO_FLOW_ABS) VIEW_CORNER=$* $(call layout,flow/views.tcl,$(ECO_FLOW)/logs/views_$*.log)

$(ECO_FINAL)/$(TOP)_%.sdc: $(ECO_FLOW)/12_final.odb flow/views.tcl $(CONSTRAINTS)
	env FLOW_BUILD=$(ECO_FLOW_ABS) VIEW_MODE=$* $(call layout,flow/views.tcl,$(ECO_FLOW)/logs/views_$*.log)

$(ECO_FINAL)/$(TOP)_scan.def: $(ECO_FLOW)/12_final.odb scripts/scan_def.tcl
	env FLOW_BUILD=$(ECO_FLOW_ABS) SCAN_DEF=$@ $(call layout,scripts/scan_def.tcl,$(ECO_FLOW)/logs/scan_def.log)

$(ECO_FINAL)/$(TOP).gds: $(ECO_FLOW)/12_final.odb scripts/merge_gds.py
	env MERGE_DEF=$(ECO_FINAL)/$(TOP).def MERGE_GDS=$@ MERGE_ALLOW_EMPTY='fake.*' \
	    $(PYTHON_EXE) scripts/merge_gds.py > $(ECO_FLOW)/logs/merge_gds.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/merge_gds.log; exit 1; }

$(ECO_FLOW)/reports/final.png: $(ECO_FLOW)/12_final.odb flow/image.tcl
	env IMAGE_DEF=$(ECO_FINAL)/$(TOP).def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
	    $(PICTURE) flow/image.tcl > $(ECO_FLOW)/logs/final_image.log 2>&1

eco-views: $(ECO_VIEWS)
eco-handoff: eco-src eco-synth $(ECO_FINAL)/$(TOP).gds $(ECO_VIEWS) $(ECO_FLOW)/reports/final.png
	cmp $(FINAL)/$(TOP).lef $(ECO_FINAL)/$(TOP).lef && echo "eco: abstract equal to release 1.3's"

# Layers whose shapes changed, from the GDS of release 1.3 and of the
# change, with a picture of the shapes that differ; it fails if the cells
# or their places differ
$(ECO_FLOW)/reports/eco2_layers.txt: $(FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).gds eco/compare_layers.py
	$(PYTHON_EXE) eco/compare_layers.py --before $(FINAL)/$(TOP).gds --after $(ECO_FINAL)/$(TOP).gds \
	    --lyt $(LAYER_MAP) --top $(TOP) --output $@.part --picture $(ECO_FLOW)/reports/eco2_changes.png && mv $@.part $@

eco-layers: $(ECO_FLOW)/reports/eco2_layers.txt
	@grep -E '^(placed cells|changed layers)' $<

# placed-design check of the changed layout: spares used and free, and the
# reach of the clusters that still hold free cells
eco-check-placed: $(ECO_FLOW)/12_final.odb
	env CHECK_DEF=$(ECO_FINAL)/$(TOP).def SCAN_STITCHED=1 $(CHECK_PLACED)

# static drop at 1.25 times the power of the change's sign-off run
eco-ir-report: $(ECO_FLOW)/12_final.odb flow/ir_final.tcl
	env FLOW_BUILD=$(ECO_FLOW_ABS) IR_POWER_REPORT=$(BUILD)/signoff/$(ECO_NAME)/power/instances.tsv \
	    IR_REPORT=$(ECO_FINAL)/ir_1.25x.rpt \
	    $(call layout,flow/ir_final.tcl,$(ECO_FLOW)/logs/ir_final.log) || { tail -5 $(ECO_FLOW)/logs/ir_final.log; exit 1; }
	@grep -E 'worst drop|^Power' $(ECO_FINAL)/ir_1.25x.rpt

# the project's own checks of the changed netlist and database, with the
# copy's scripts, against the synthesis of the patched RTL
# The copy's make must not rebuild the changed database, so it is told to
# take it as old; the cell models that depend on it are made anew.
ECO_KEEP = -o $(ECO_FLOW_ABS)/12_final.odb -o $(ECO_FLOW_ABS)/4_grid.odb
eco-own-checks: eco-src $(ECO_FLOW)/12_final.odb
	rm -f $(ECO_COPY_BUILD)/netlist_sims/cells.v
	$(ECO_MAKE) $(ECO_KEEP) -k own-checks

# G38's cases on the change (test=tport_sync and test=tport_bist_order),
# which sign-off's bench cannot run, since they reach into the synchronizer
eco-checks: eco-layers eco-check-placed eco-own-checks eco-bench-sync-late eco-bench-tport-bist-order

# worst setup and hold in every mode and corner on extracted wires, for the
# change and for release 1.3 beside it, each in a session of its own (ps)
# The copy's make takes the change's database as old, so its logs are made
# again here.
eco-timing: eco-src $(ECO_FLOW)/12_final.odb
	rm -f $(ECO_FLOW)/reports/timing/build_*.log
	$(ECO_MAKE) $(ECO_KEEP) timing-table BASE_BUILD=$(abspath $(BUILD))

# the change's views read back as the chip would read them, as for release 1.3
$(ECO_FINAL)/read_views/%.log: $(ECO_VIEWS) tests/views/read_views.tcl tests/views/view_top.v
	@mkdir -p $(@D)
	env FLOW_BUILD=$(ECO_FLOW_ABS) VIEW_CORNER=$(lastword $(subst _, ,$*)) VIEW_MODE=$(filter-out abstract,$(firstword $(subst _, ,$*))) \
	    $(call layout,tests/views/read_views.tcl,$@.part) && mv $@.part $@

eco-read-views: $(foreach read,$(VIEW_READS),$(ECO_FINAL)/read_views/$(read).log)
	@grep -h '^views:' $^

# cells of the changed layout by class
eco-cell-classes: $(ECO_FLOW)/12_final.odb
	@env FLOW_BUILD=$(ECO_FLOW_ABS) $(call layout,scripts/cell_classes.tcl,$(ECO_FLOW)/logs/cell_classes.log); status=$$?; \
	grep '^classes:' $(ECO_FLOW)/logs/cell_classes.log; exit $$status
