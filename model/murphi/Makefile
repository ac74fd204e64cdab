# Murphi models of the memory port protocol and the bank pipeline

BUILD ?= $(abspath $(CURDIR)/../../build/murphi)
THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
CFLAGS = -O2 -mcx16

# Model runs: name, source and the constants that the run overrides
RUNS = memport bank_lines bank_elements
memport_SOURCE = memport.m
memport_SET =
bank_lines_SOURCE = bank.m
bank_lines_SET = ELEMENTS=1
bank_elements_SOURCE = bank.m
bank_elements_SET = LINES=1

BROKEN = memport_v1 memport_v2 memport_v3 bank_v1 bank_v2 bank_v3 bank_v4 bank_v5 bank_v6
memport_v1_SOURCE = memport.m
memport_v1_SET = VARIANT=1
memport_v2_SOURCE = memport.m
memport_v2_SET = VARIANT=2
memport_v3_SOURCE = memport.m
memport_v3_SET = VARIANT=3
bank_v1_SOURCE = bank.m
bank_v1_SET = ELEMENTS=1 VARIANT=1
bank_v2_SOURCE = bank.m
bank_v2_SET = ELEMENTS=1 VARIANT=2
bank_v3_SOURCE = bank.m
bank_v3_SET = ELEMENTS=1 VARIANT=3
bank_v4_SOURCE = bank.m
bank_v4_SET = ELEMENTS=1 VARIANT=4
bank_v5_SOURCE = bank.m
bank_v5_SET = ELEMENTS=1 VARIANT=5
bank_v6_SOURCE = bank.m
bank_v6_SET = ELEMENTS=1 VARIANT=6

.PHONY: all broken clean
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass)

broken: $(BROKEN:%=$(BUILD)/%.fails)

# Each run gets its own copy of the model with its constants set, so that a
# constant that is not found stops the build instead of checking the default.
$(BUILD)/%.m: $$($$*_SOURCE) Makefile
	@mkdir -p $(BUILD)
	@cp $< $@.tmp
	@for setting in $($*_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : [0-9]*;" $@.tmp || { echo "constant $$name not found in $<"; exit 1; }; \
	  sed -i "s/^  $$name : [0-9]*;/  $$name : $$value;/" $@.tmp; \
	done
	@mv $@.tmp $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run passes only when the verifier exits 0 within the time limit and
# prints its closing summary with no error.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	@echo "model $*: running"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^Status:" $(BUILD)/$*.log | tail -1; \
	grep -A2 "^State Space Explored:" $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "model $*: FAIL (exit $$status, see $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "model $*: PASS"
	@touch $@

# A broken variant must end with a counterexample, not with a time-out or a crash.
$(BUILD)/%.fails: $(BUILD)/%.verifier
	@echo "broken model $*: running"
	@status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -m1 -E "Assertion failed|invariant .* failed|liveness property .* violated|^\s*deadlock$$" $(BUILD)/$*.log; \
	if [ $$status -ne 1 ] || ! grep -q -E "error\(s\) found" $(BUILD)/$*.log; then \
	  echo "broken model $*: NOT CAUGHT (exit $$status, see $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "broken model $*: caught as expected"
	@touch $@

clean:
	rm -rf $(BUILD)
