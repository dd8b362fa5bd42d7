# Bank timing ECO settings

# Swap the LVT cells of paths within 5 ps of setup to SLVT on the extracted
# database, in at most four rounds of the 50 worst paths
set eco_setup_margin 5
set eco_paths 50
set eco_rounds 4

# Swap the LVT cells of paths within 2 ps of hold to RVT, keeping 50 ps of
# setup slack at each swapped cell
set eco_hold_margin 2
set eco_hold_setup_room 50
