# Sparse accumulate engine after metal-only change 2: the specification's limits of sae, unchanged
include = ["signoff/sae.limits.toml"]
