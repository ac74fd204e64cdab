# Metal-only change 1 on the release 1.1 layout. The frozen sources stay as
# they are; the patches in eco/ apply to a copy under the build folder,
# which has its own build folder for its synthesis, benches and views.
# Included by the Makefile.

ECO_NAME := $(TOP)_eco1
ECO_BUILD := $(BUILD)/eco
ECO_BUILD_ABS := $(abspath $(ECO_BUILD))
ECO_SRC := $(ECO_BUILD)/src
ECO_COPY_BUILD := $(ECO_BUILD_ABS)/build
ECO_FLOW := $(ECO_BUILD)/build/flow
ECO_FLOW_ABS := $(ECO_COPY_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := Makefile design.json eco rtl tb model tests tools scripts flow constraints signoff spice
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(ECO_COPY_BUILD) TOOL_THREADS=$(TOOL_THREADS)

.PHONY: eco-src eco-synth eco-bench-tport-reset eco-bench-four-state eco-unit-benches eco-bench-random

# patched copy
$(ECO_BUILD)/src.inputs: FORCE $(ECO_PATCHES)
	@mkdir -p $(@D)
	@{ find $(ECO_SOURCES) -type f ! -name '*.pyc' | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -a $(ECO_SOURCES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

$(ECO_BUILD)/design.json: $(ECO_SRC)/design.json eco/design_json.py
	$(PYTHON_EXE) eco/design_json.py --copy $(ECO_SRC) --output $@

eco-src: $(ECO_BUILD)/design.json

# synthesis of the patched RTL
eco-synth: eco-src
	$(ECO_MAKE) synth

# benches of the patched copy
eco-bench-tport-reset: eco-src
	$(ECO_MAKE) bench-tport-reset
eco-bench-four-state: eco-src
	$(ECO_MAKE) bench-four-state
eco-unit-benches: eco-src
	$(ECO_MAKE) unit-benches
eco-bench-random: eco-src
	$(ECO_MAKE) bench-random
