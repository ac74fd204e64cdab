# Stages that a metal-only change on a routed release reuses, with their
# bad inputs. Included by the Makefile.

.PHONY: test-spares test-route-hook compare-layers test-compare-layers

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
