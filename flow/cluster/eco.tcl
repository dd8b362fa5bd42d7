# Cluster timing ECO settings

# Swap the LVT cells of failing paths to SLVT on the extracted database, in
# at most four rounds of the 200 worst paths. The top misses setup on
# thousands of endpoints, so the rounds stop well short of the plan's 15%
# SLVT share at freeze.
set eco_setup_margin 0
set eco_paths 200
set eco_rounds 4
