include = ["signoff/sae.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/sae.def"
gds = "build/flow/final/sae.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"
