# Stages that a metal-only change on a routed release reuses, with their
# bad inputs. Included by the Makefile.

.PHONY: test-spares test-route-hook compare-layers test-compare-layers timing-table test-timing-table test-eco-stages

ECO_TESTS := $(BUILD)/eco_tests

# Self-test of the spare library (eco/spares.tcl) on a placed or final
# database of the build, with its bad inputs. The database must be left as
# it was.
SPARES_STAGE ?= 7_detail_place

test-spares: $(FLOW)/$(SPARES_STAGE).odb eco/spares.tcl tests/eco/spares_test.tcl tests/eco/check.tcl
	@mkdir -p $(LOGS)
	@before=$$(sha256sum < $<); \
	env SPARES_STAGE=$(SPARES_STAGE) $(call layout,tests/eco/spares_test.tcl,$(LOGS)/spares_test.log); status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^spares test: ' $(LOGS)/spares_test.log; \
	grep -qx 'spares test: PASS' $(LOGS)/spares_test.log || { tail -5 $(LOGS)/spares_test.log; status=1; }; \
	if [ "$$(sha256sum < $<)" != "$$before" ]; then echo "FAIL $< was written"; status=1; fi; \
	exit $$status

# The routing hook that holds a change's nets to its layers, on the same
# database, with its bad inputs
test-route-hook: $(FLOW)/$(SPARES_STAGE).odb $(ECO_ROUTE_HOOK) tests/eco/route_hook_test.tcl tests/eco/check.tcl
	@mkdir -p $(LOGS)
	@before=$$(sha256sum < $<); \
	env ROUTE_HOOK_STAGE=$(SPARES_STAGE) $(call layout,tests/eco/route_hook_test.tcl,$(LOGS)/route_hook_test.log); status=$$?; \
	grep -E '^(PASS|FAIL|INFO) |^route hook test: ' $(LOGS)/route_hook_test.log; \
	grep -qx 'route hook test: PASS' $(LOGS)/route_hook_test.log || { tail -5 $(LOGS)/route_hook_test.log; status=1; }; \
	if [ "$$(sha256sum < $<)" != "$$before" ]; then echo "FAIL $< was written"; status=1; fi; \
	exit $$status

# Layers whose shapes differ between two GDS files of the block, with a
# picture of the shapes that differ. It fails where the placed cells or
# their places differ.
# make compare-layers GDS_BEFORE=old/sae.gds GDS_AFTER=new/sae.gds
GDS_BEFORE ?=
GDS_AFTER ?=
COMPARE_LAYERS := $(BUILD)/compare_layers
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

compare-layers:
	@test -n "$(GDS_BEFORE)" -a -n "$(GDS_AFTER)" || { echo "compare-layers: GDS_BEFORE and GDS_AFTER name the two files"; exit 1; }
	@rm -f $(COMPARE_LAYERS)/layers.txt $(COMPARE_LAYERS)/changes.png && mkdir -p $(COMPARE_LAYERS)
	$(PYTHON_EXE) eco/compare_layers.py --before $(GDS_BEFORE) --after $(GDS_AFTER) --lyt $(LAYER_MAP) --top $(TOP) \
	    --output $(COMPARE_LAYERS)/layers.txt --picture $(COMPARE_LAYERS)/changes.png

# Pairs of small GDS files, written anew on each run, with the result that
# each must give: the changed layers, or a failure
LAYER_CASES := $(ECO_TESTS)/layer_cases

test-compare-layers: eco/compare_layers.py tests/eco/layer_cases.py
	@rm -rf $(LAYER_CASES) && mkdir -p $(LAYER_CASES)
	@$(PYTHON_EXE) tests/eco/layer_cases.py --folder $(LAYER_CASES) --top $(TOP)
	@test -s $(LAYER_CASES)/cases.txt || { echo "FAIL no layer cases written"; exit 1; }
	@failed=0; \
	while read -r name expected; do \
	    log=$(LAYER_CASES)/$$name.log; \
	    $(PYTHON_EXE) eco/compare_layers.py --before $(LAYER_CASES)/$$name.before.gds --after $(LAYER_CASES)/$$name.after.gds \
	        --lyt $(LAYER_MAP) --top $(TOP) --output $(LAYER_CASES)/$$name.txt --picture $(LAYER_CASES)/$$name.png \
	        > $$log 2>&1; status=$$?; \
	    if [ "$$expected" = FAIL ]; then \
	        if [ $$status -ne 0 ] && grep -q '^placed cells: .*DIFFERENT$$' $$log; then \
	            echo "PASS layer case $$name: refused"; \
	        else \
	            echo "FAIL layer case $$name: accepted, but the placed cells differ"; failed=1; \
	        fi; \
	    elif [ $$status -eq 0 ] && grep -qx "changed layers: $$expected" $$log; then \
	        echo "PASS layer case $$name: changed layers $$expected"; \
	    else \
	        echo "FAIL layer case $$name: not 'changed layers: $$expected'"; cat $$log; failed=1; \
	    fi; \
	done < $(LAYER_CASES)/cases.txt; exit $$failed

# Worst setup and hold in every mode and corner on extracted wires, each in
# a session of its own (ps), for the build's final layout and, given
# BASE_BUILD (another build folder, the one that holds flow/), for that
# build's beside it. Both are timed against this checkout's constraints
# unless BASE_CONSTRAINTS names another constraints folder for the base.
# make timing-table BASE_BUILD=/path/to/build
TIMING_RUNS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode)_$(corner)))
TIMING := $(FLOW)/reports/timing
TIMING_TABLE := $(FLOW)/reports/timing_table.txt
BASE_BUILD ?=
BASE_CONSTRAINTS ?= constraints
BASE_FLOW = $(abspath $(BASE_BUILD))/flow

# $(call timing_run,MODE_CORNER,LOG,ENVIRONMENT)
define timing_run
@mkdir -p $(dir $(2))
env TIMING_MODE=$(firstword $(subst _, ,$(1))) TIMING_CORNER=$(lastword $(subst _, ,$(1))) $(3) \
    $(call layout,eco/timing.tcl,$(2).part) && mv $(2).part $(2)
endef

$(TIMING)/build_%.log: $(FLOW)/12_final.odb eco/timing.tcl $(CONSTRAINTS)
	$(call timing_run,$*,$@)

# The base's logs are made again when its database, parasitics or
# constraints change, or BASE_BUILD names another build.
$(TIMING)/base.inputs: FORCE $(BASE_FLOW)/12_final.odb $(foreach corner,$(VIEW_CORNERS),$(BASE_FLOW)/final/$(TOP)_$(corner).spef) \
    $(wildcard $(BASE_CONSTRAINTS)/*.sdc) eco/timing.tcl
	$(stamp)

$(TIMING)/base_%.log: $(TIMING)/base.inputs
	$(call timing_run,$*,$@,FLOW_BUILD=$(BASE_FLOW) TIMING_CONSTRAINTS=$(BASE_CONSTRAINTS))

timing-table: $(foreach run,$(TIMING_RUNS),$(TIMING)/build_$(run).log) \
    $(if $(BASE_BUILD),$(foreach run,$(TIMING_RUNS),$(TIMING)/base_$(run).log))
	@status=0; \
	figures() { sed -n 's/^timing: [a-z]* [a-z]* setup \([-0-9.]*\) hold \([-0-9.]*\)$$/\1 \2/p' $$1; }; \
	{ echo "# generated by make timing-table: worst slack (ps) of $(FLOW_REAL)$(if $(BASE_BUILD), and of $(BASE_FLOW) with $(BASE_CONSTRAINTS))"; \
	printf 'mode_corner\tsetup\thold$(if $(BASE_BUILD),\tbase_setup\tbase_hold\tsetup_change\thold_change)\n'; \
	for run in $(TIMING_RUNS); do \
	    row="$$(figures $(TIMING)/build_$$run.log)"; \
	    $(if $(BASE_BUILD),row="$$row $$(figures $(TIMING)/base_$$run.log)";) \
	    echo "$$run $$row" | awk -v columns=$(if $(BASE_BUILD),5,3) \
	        'NF != columns { exit 1 } { printf "%s\t%s\t%s", $$1, $$2, $$3 } \
	        NF == 5 { printf "\t%s\t%s\t%+.1f\t%+.1f", $$4, $$5, $$2 - $$4, $$3 - $$5 } { printf "\n" }' \
	        || { echo "timing-table: no figures for $$run" >&2; status=1; }; \
	done; } > $(TIMING_TABLE); \
	cat $(TIMING_TABLE); exit $$status

# Each bad input must stop the timing script with its message, before any
# library or database is read.
test-timing-table: eco/timing.tcl
	@rm -rf $(ECO_TESTS)/timing && mkdir -p $(ECO_TESTS)/timing/flow
	@failed=0; \
	for case in corner mode build; do \
	    case $$case in \
	    corner) settings="TIMING_MODE=func TIMING_CORNER=nominal"; expected="timing: no corner nominal";; \
	    mode) settings="TIMING_MODE=scan TIMING_CORNER=slow"; expected="timing: no file constraints/scan.sdc";; \
	    build) settings="TIMING_MODE=func TIMING_CORNER=slow FLOW_BUILD=$(abspath $(ECO_TESTS))/timing/flow"; \
	        expected="timing: no file $(abspath $(ECO_TESTS))/timing/flow/12_final.odb";; \
	    esac; \
	    log=$(ECO_TESTS)/timing/$$case.log; \
	    if env $$settings $(call layout,eco/timing.tcl,$$log); then \
	        echo "FAIL timing case $$case: accepted"; failed=1; \
	    elif grep -qF "$$expected" $$log; then \
	        echo "PASS timing case $$case: refused ($$expected)"; \
	    else \
	        echo "FAIL timing case $$case: refused without '$$expected'"; tail -3 $$log; failed=1; \
	    fi; \
	done; exit $$failed

# the bad inputs of every stage above, on the placed database
test-eco-stages: test-spares test-route-hook test-compare-layers test-timing-table
