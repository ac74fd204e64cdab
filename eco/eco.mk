# Stages that a metal-only change on a routed release reuses, with their
# bad inputs. Included by the Makefile.

.PHONY: test-spares test-route-hook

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
