# Metal-only change 1 on the release 1.1 layout: the test port's reset
# fault and the metal revision in the ID register
include = ["signoff/sae_eco1.limits.toml", "signoff/sae_common.toml", "signoff/power_sources.toml", "signoff/scan_crossings.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/build/flow/synth/synth.v"
def = "build/eco/build/flow/final/sae.def"
gds = "build/eco/build/flow/final/sae.gds"

[frozen]
start = "build/flow/final/sae.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a metal-only change: the spares of release 1.1 are wired on M1 to M3, nets that gain a pin lose their M4 segments, and the base layers, pins, outline, clock trees and the layers from V4 up stay as released"

[[goal]]
figure = "bench_tport_reset_cases_missed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
