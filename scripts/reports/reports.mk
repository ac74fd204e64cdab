# Checks of make signoff on the layout's reports: SLVT share, utilization of
# the L, the clock trees, the phase error between core_clk and cfg_clk and
# the order of the BIST status bits at the test port. Included by the
# Makefile.

REPORT_SCRIPTS := scripts/reports
CLOCK_MODES := func shift capture bist
CLOCK_CORNERS := slow fast typical
PHASE_MODES := func bist
ORDER_MODES := func bist

.PHONY: check-reports check-slvt check-utilization check-clock-tree check-phase phase-table check-status-order \
    test-report-cases

# $(call report_check,SCRIPT,LOG,ENVIRONMENT) runs one check and prints its
# judged figures (PASS, FAIL), the figures that have no bound (INFO) and its
# verdict. A run that ends without its verdict line, after
# a crash or a missing input, fails whatever its exit code.
define report_check
env $(3) $(call layout,$(1),$(2)); status=$$?; \
grep -E '^(PASS|FAIL|INFO) ' $(2); \
if ! grep -qE '^[a-zA-Z].*: (PASS|FAIL)( \([0-9]+\))?$$' $(2); then \
    tail -20 $(2); echo "$(1): no verdict, see $(2)"; status=1; \
fi; \
grep -E '^[a-zA-Z].*: (PASS|FAIL)( \([0-9]+\))?$$' $(2); \
test $$status -eq 0
endef

check-reports: check-slvt check-utilization check-clock-tree check-phase check-status-order

check-slvt: $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@$(call report_check,$(REPORT_SCRIPTS)/slvt.tcl,$(LOGS)/slvt.log)

# The final figure is reported only, and comes first, so that it is written
# even when the start of placement fails.
check-utilization: $(FLOW)/4_grid.odb $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@$(call report_check,$(REPORT_SCRIPTS)/utilization.tcl,$(LOGS)/utilization_final.log,UTILIZATION_STAGE=final)
	@$(call report_check,$(REPORT_SCRIPTS)/utilization.tcl,$(LOGS)/utilization_start.log,UTILIZATION_STAGE=start)

# Every corner and mode runs in a session of its own, and all of them run
# before the verdict.
check-clock-tree: $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        $(call report_check,$(REPORT_SCRIPTS)/clock_tree.tcl,$(LOGS)/clock_tree_$${mode}_$${corner}.log,CLOCK_MODE=$$mode CLOCK_CORNER=$$corner) \
	            || failed=1; \
	    done; \
	done; \
	exit $$failed

# phase error accepted, in every mode where both clocks run and at every
# corner, each in a session of its own
check-phase: $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@failed=0; \
	for mode in $(PHASE_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        $(call report_check,$(REPORT_SCRIPTS)/phase.tcl,$(LOGS)/phase_$${mode}_$${corner}.log,PHASE_MODE=$$mode PHASE_CORNER=$$corner) \
	            || failed=1; \
	    done; \
	done; \
	exit $$failed

# the table of the specification, from the check's reports
phase-table: check-phase
	@printf '%-8s %-8s %10s %10s\n' Mode Corner "Late (ps)" "Early (ps)"
	@for mode in $(PHASE_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        sed -n 's/^TABLE \([a-z]*\) \([a-z]*\) late \([-0-9.]*\) early \([-0-9.]*\)$$/\1 \2 \3 \4/p' $(FLOW)/reports/phase_$${mode}_$${corner}.rpt \
	            | awk '{printf "%-8s %-8s %10s %10s\n", $$1, $$2, $$3, $$4}'; \
	    done; \
	done

# paths of the BIST status bits into the test port within the bound of the
# constraints, in every mode where core_clk runs and at every corner, each
# in a session of its own
check-status-order: $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@failed=0; \
	for mode in $(ORDER_MODES); do \
	    for corner in $(CLOCK_CORNERS); do \
	        $(call report_check,$(REPORT_SCRIPTS)/status_order.tcl,$(LOGS)/status_order_$${mode}_$${corner}.log,ORDER_MODE=$$mode ORDER_CORNER=$$corner) \
	            || failed=1; \
	    done; \
	done; \
	exit $$failed

# Each case is a bad input that its check must reject with the fault named
# in the case. A case names its check, may set the environment (a tightened
# bound, a corner, a missing file) and may edit the database.
REPORT_CASES := $(sort $(wildcard tests/cases/reports/*.tcl))
test-report-cases: $(FLOW)/4_grid.odb $(FLOW)/12_final.odb
	@mkdir -p $(LOGS)
	@failed=0; \
	for case in $(REPORT_CASES); do \
	    name=report_case_$$(basename $$case .tcl); \
	    check=$$(sed -n 's/^# check: //p' $$case); \
	    setup=$$(sed -n 's/^# env: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [ -z "$$check" ] || [ -z "$$expect" ]; then \
	        echo "case $$case: no check or expected fault named"; failed=1; continue; \
	    fi; \
	    if env $$setup REPORT_EDIT=$$case REPORT_FILE=$(LOGS)/$$name.rpt \
	        $(call layout,$(REPORT_SCRIPTS)/$$check.tcl,$(LOGS)/$$name.log); then \
	        echo "case $$case: accepted, but must be rejected"; failed=1; \
	    elif grep -qE "^FAIL .*$$expect" $(LOGS)/$$name.log; then \
	        echo "case $$case: rejected"; \
	    else \
	        echo "case $$case: rejected without '$$expect'"; failed=1; \
	    fi; \
	done; \
	exit $$failed
