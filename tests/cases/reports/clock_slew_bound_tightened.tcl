# check: clock_tree
# env: CLOCK_CORNER=typical CLOCK_MODE=func CLOCK_SLEW_LIMIT=25
# expect: clock slew at register clock pins
# The register clock pins reach about 30 ps at the typical corner.
