# check: utilization
# env: UTILIZATION_STAGE=start UTILIZATION_TOLERANCE=0.5
# expect: utilization of the core of the L at the start of placement
# The start of placement is at about 53.7%, more than 0.5 points from 53%.
