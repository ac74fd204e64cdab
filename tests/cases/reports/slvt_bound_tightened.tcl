# check: slvt
# env: SLVT_SHARE_LIMIT=0.5
# expect: SLVT share of logic cells
# The routed block has about 0.6% SLVT logic cells, over a bound of 0.5%.
