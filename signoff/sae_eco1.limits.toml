# Sparse accumulate engine after metal-only ECO 1: the specification's limits of sae, unchanged
include = ["signoff/sae.limits.toml"]
