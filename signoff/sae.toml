include = ["signoff/sae.limits.toml", "signoff/sae_common.toml", "signoff/power_sources.toml", "signoff/scan_crossings.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final/sae.def"
gds = "build/flow/final/sae.gds"
