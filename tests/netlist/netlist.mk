# Simulations of the final netlist: scan shift, capture, outputs after reset
# and BIST

NETLIST_SIMS := $(BUILD)/netlist_sims
NETLIST_MODELS := $(NETLIST_SIMS)/cells.v
NETLIST_BENCH := tests/netlist/netlist_tb.sv
NETLIST_MACROS := $(sort $(wildcard rtl/macros/*.v))
NETLIST_CASES := $(sort $(wildcard tests/cases/netlist/*.case))
SCAN_REPORT := $(FLOW)/reports/scan_chains.txt
CAPTURE_BENCH := tests/netlist/capture_tb.sv
CAPTURE_REFERENCE := $(FLOW)/synth/synth.v

.PHONY: check-scan-shift check-capture check-reset-x check-bist-netlist test-netlist-cases

# cell models from the Liberty functions of the cells that the final and
# the synthesized netlists use
$(NETLIST_MODELS): $(FLOW)/12_final.odb $(CAPTURE_REFERENCE) tests/netlist/cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) tests/netlist/cell_models.py --netlist $(FINAL)/$(TOP).v --netlist $(CAPTURE_REFERENCE) \
	    $(foreach lib,$(CELL_LIBS_SS),--lib $(lib)) \
	    $(foreach macro,$(notdir $(basename $(NETLIST_MACROS))),--external $(macro)) --output $@

# Each check below is one shell command, so that a case can run it in a
# subshell: $(call netlist_check_NAME,NETLIST,FOLDER,LOG,PLUSARGS,MACROS).
# It prints its PASS and FAIL lines, keeps them all in LOG, and exits 1 on
# any failure, a missing verdict line included.
netlist_files = mkdir -p $(2) && printf '%s\n' $(abspath $(NETLIST_MODELS) $(NETLIST_MACROS) $(NETLIST_BENCH) $(1)) > $(2)/files.f

netlist_verdict = grep -E '^(PASS|FAIL)' $(1); echo "NOTE netlist sha256 $$(sha256sum < $(3) | cut -d" " -f1)" >> $(1); \
    if [ $$status -eq 0 ]; then echo "PASS $(2)" | tee -a $(1); else echo "FAIL $(2)" | tee -a $(1); exit 1; fi

# Chain lengths and parities are traced from the netlist, checked against
# the stitching report, and then compared with what the chains shift.
define netlist_check_scan_shift
$(call netlist_files,$(1),$(2)); rm -f $(2)/expected.txt $(2)/simulation.log; status=0; \
$(PYTHON_EXE) tests/netlist/scan_chains.py trace --netlist $(1) --report $(SCAN_REPORT) \
    --expected $(2)/expected.txt > $(3) 2>&1 || status=1; \
cycles=$$(sed -n 's/^shift_cycles //p' $(2)/expected.txt); \
$(call simulate_netlist,$(2)/files.f,netlist_tb,$(2),$(2)/simulation.log,+test=scan_shift +shift_cycles=$$cycles $(4),$(5)) \
    || status=1; \
cat $(2)/simulation.log >> $(3); \
grep -q '^RESULT test=scan_shift errors=0$$' $(2)/simulation.log || status=1; \
$(PYTHON_EXE) tests/netlist/scan_chains.py compare --expected $(2)/expected.txt --log $(2)/simulation.log \
    >> $(3) 2>&1 || status=1; \
$(call netlist_verdict,$(3),scan shift through all sixteen chains of $(1),$(1))
endef

# Every chain is loaded, captured once with scan_en low and unloaded. The
# synthesized netlist, loaded by flop name with the same values, captures on
# the same edge, and the two are compared flop by flop.
define netlist_check_capture
mkdir -p $(2) && rm -f $(2)/load.mem $(2)/values.mem $(2)/capture_access.sv $(2)/reference.v $(2)/layout.json \
    $(2)/batches $(2)/simulation*.log; status=0; \
$(PYTHON_EXE) tests/netlist/capture.py prepare --netlist $(1) --reference $(CAPTURE_REFERENCE) --report $(SCAN_REPORT) \
    $(foreach lib,$(CELL_LIBS_SS),--lib $(lib)) --folder $(2) > $(3) 2>&1 || status=1; \
printf '%s\n' $(abspath $(NETLIST_MODELS) $(NETLIST_MACROS) $(2)/capture_access.sv $(2)/reference.v $(1) $(CAPTURE_BENCH)) \
    > $(2)/files.f; \
[ -s $(2)/batches ] || status=1; \
for batch in $$(cat $(2)/batches); do \
    log=$(2)/simulation_$${batch%:*}.log; \
    $(call simulate_netlist,$(2)/files.f,capture_tb,$(2),$$log,\
        +load=$(abspath $(2)/load.mem) +values=$(abspath $(2)/values.mem) +first=$${batch%:*} +last=$${batch#*:} $(4),$(5)) \
        || status=1; \
    grep -vE '^(UNLOAD|ENABLES|REFERENCE) ' $$log >> $(3); \
    grep -q '^RESULT test=capture errors=0$$' $$log || status=1; \
    cat $$log >> $(2)/simulation.log; \
done; \
$(PYTHON_EXE) tests/netlist/capture.py compare --layout $(2)/layout.json --log $(2)/simulation.log >> $(3) 2>&1 \
    || status=1; \
grep -hE '^NOTE (spare cells|gate enables)' $(3); \
$(call netlist_verdict,$(3),scan capture of $(1) against the synthesized netlist,$(1))
endef

define netlist_check_reset
$(call netlist_files,$(1),$(2)); status=0; \
$(call simulate_netlist,$(2)/files.f,netlist_tb,$(2),$(3),+test=reset $(4),$(5)) || status=1; \
grep -q '^RESULT test=reset errors=0$$' $(3) || status=1; \
$(call netlist_verdict,$(3),control outputs of $(1) known after reset,$(1))
endef

define netlist_check_bist
$(call netlist_files,$(1),$(2)); status=0; \
$(call simulate_netlist,$(2)/files.f,netlist_tb,$(2),$(3),+test=bist $(4),$(5)) || status=1; \
grep -q '^RESULT test=bist errors=0$$' $(3) || status=1; \
$(call netlist_verdict,$(3),BIST on all twelve macros of $(1),$(1))
endef

check-scan-shift: $(NETLIST_MODELS)
	@$(call netlist_check_scan_shift,$(FINAL)/$(TOP).v,$(NETLIST_SIMS)/scan_shift,$(FINAL)/scan_shift_sim.log)

check-capture: $(NETLIST_MODELS)
	@$(call netlist_check_capture,$(FINAL)/$(TOP).v,$(NETLIST_SIMS)/capture,$(FINAL)/capture_sim.log)

check-reset-x: $(NETLIST_MODELS)
	@$(call netlist_check_reset,$(FINAL)/$(TOP).v,$(NETLIST_SIMS)/reset,$(FINAL)/reset_sim.log)

check-bist-netlist: $(NETLIST_MODELS)
	@$(call netlist_check_bist,$(FINAL)/$(TOP).v,$(NETLIST_SIMS)/bist,$(FINAL)/bist_sim.log)

# Each case breaks one input of a check in one way: a netlist copy with a
# scan or clock gate fault (edit), a reset left out (plusargs) or a stuck
# memory cell (macros). The check must fail with the line that the case
# expects.
case_field = $(shell sed -n 's/^# $(1): //p' $(2))

NETLIST_CASE_RESULTS := $(patsubst tests/cases/netlist/%.case,$(NETLIST_SIMS)/cases/%.result,$(NETLIST_CASES))

$(NETLIST_SIMS)/cases/%.result: CASE_FOLDER = $(@D)/$*
$(NETLIST_SIMS)/cases/%.result: CASE_CHECK = $(call case_field,check,$<)
$(NETLIST_SIMS)/cases/%.result: CASE_EDIT = $(call case_field,edit,$<)
$(NETLIST_SIMS)/cases/%.result: CASE_EXPECT = $(call case_field,expect,$<)
$(NETLIST_SIMS)/cases/%.result: CASE_NETLIST = $(if $(CASE_EDIT),$(CASE_FOLDER)/$(TOP).v,$(FINAL)/$(TOP).v)

$(NETLIST_SIMS)/cases/%.result: tests/cases/netlist/%.case $(NETLIST_MODELS) FORCE
	$(if $(filter scan_shift capture reset bist,$(CASE_CHECK)),,$(error case $<: no known check))
	@rm -f $@ && mkdir -p $(CASE_FOLDER)
	@$(if $(CASE_EDIT),$(PYTHON_EXE) -B tests/netlist/netlist_edit.py --netlist $(FINAL)/$(TOP).v \
	    --output $(CASE_NETLIST) $(CASE_EDIT) > $(CASE_FOLDER)/edit.log 2>&1 \
	    || { echo "case $*: the fault could not be made"; cat $(CASE_FOLDER)/edit.log; exit 1; },true)
	@if ( $(call netlist_check_$(CASE_CHECK),$(CASE_NETLIST),$(CASE_FOLDER),$(CASE_FOLDER)/check.log,\
	    $(call case_field,plusargs,$<),$(call case_field,macros,$<)) ) > /dev/null 2>&1; then \
	    echo "case $*: accepted, but must be rejected"; exit 1; \
	elif grep -qE "^FAIL .*$(CASE_EXPECT)" $(CASE_FOLDER)/check.log; then \
	    echo "case $*: rejected"; grep -E '^FAIL' $(CASE_FOLDER)/check.log | head -3 | sed 's/^/    /'; touch $@; \
	else \
	    echo "case $*: rejected without '$(CASE_EXPECT)'"; exit 1; \
	fi

test-netlist-cases: $(NETLIST_CASE_RESULTS)
	@echo "$(words $(NETLIST_CASE_RESULTS)) netlist cases rejected as they must be"
