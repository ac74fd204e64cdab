# Sparse accumulate engine after metal-only change 3: the specification's limits of sae, unchanged
include = ["signoff/sae.limits.toml"]
