# check: slvt
# env: SLVT_SHARE_LIMIT=50
# expect: would loosen the limit
