==========================================
Cluster top, timing ECO on the routed top
==========================================

This study tried to mend the top's setup, transition and hold misses with
new cells on the routed database of run route-2, as a fourth attempt at the
top's setup after repair at global route, eight layer variants and long
nets held to the upper layers. It ran ``flow/studies/route_eco.tcl`` on a
copy of that build seven times, on 4 threads and the last on 12. The
first was stopped by hand to hold the scan enable at 0 for setup repair,
as the functional mode does, so that repair leaves the shift paths alone.
The next
three stopped in the first pass of setup repair with GRT-0703, since
repair_timing takes a routed design's changed nets from the global router,
until the script kept repair on placement estimates for those nets. The
other three differed in their legalization. The script reads the routed wires' parasitics
over placement estimates, repairs transitions, setup and hold, legalizes,
routes globally for new guides and routes the changed nets in detail.
Each run was stopped before the detailed route, so no database came of
it. You run it from the repository's root::

    FLOW_HOME=/opt/orfs/flow FLOW_BLOCK=cluster BUILD_DIR=build/cluster \
      BANK_VIEWS=build/cluster/bank_views THREADS=12 \
      openroad -no_init -no_splash -exit flow/studies/route_eco.tcl

Repair on the extracted wires
=============================

The extracted start matched the route-2 record exactly (-420.1 ps before
the Vt swaps). Transition repair then put 2,430 buffers on the 1,701 nets
above the limit::

    route_eco_start wns   -420.1 ps  tns -1124066.8 ps  hold   -78.3 ps  instances 110716
    [INFO RSZ-0034] Found 1701 slew violations.
    [INFO RSZ-0038] Inserted 2430 buffers in 1701 nets.

Setup repair did not move the worst slack. In 1,400 iterations on the
worst 10% of the 7,421 failing endpoints it resized 488 cells and added 172
buffers, and the worst slack ended at -405.2 ps against -395.1 ps after the
transition repair. The named paths improved at the estimate, changed nets
being estimated at the average of M2 and M3:

=================== ================ ==================
Named path          Extracted start  After repair, est.
=================== ================ ==================
west_chain_near     -409.5           -356.6
east_chain_far      -420.1           -282.0
east_chain_near     -147.8           -29.1
status_far          -157.7           -157.7
status_grant        -112.2           -112.2
issue_loop          -62.1            -62.1
link_eastbound      -83.5            -71.9
link_westbound      +102.4           -7.3
=================== ================ ==================

The controller's issue loop and status grant and the far status return
did not change. The westbound link lost 110 ps, and its path was not read.

Hold repair on the extracted wires found 8,105 endpoints within a margin of
15 ps and inserted 9,823 buffers. A margin of 5 ps, which covers the few ps
by which flat timing reads hold inside a way worse than the way's own run,
found 3,505 endpoints and inserted 3,057 buffers, and hold then met::

    route_eco_repaired wns   -405.2 ps  tns  -733790.6 ps  hold     5.0 ps  instances 121146  cell area 16812.5 um2

Legalization
============

Three ways of legalizing the repaired database were tried. The first
followed a hold repair with the 15 ps margin, and the other two the same
repair with 5 ps, which repeated exactly:

=============================================== ==================================================
Legalization                                    Result
=============================================== ==================================================
unchanged cells locked, unit regions kept       stopped at once, DPL-0017 on ``u_link/eb_stage_west[51]_reg``
every cell free, unit regions kept              10,455 new cells placed; 13,996 unchanged cells
                                                moved and 33,300 flipped, 85,543 of 98,628 nets
                                                to route again
unchanged cells locked, regions taken off       still running after 35 minutes, stopped
=============================================== ==================================================

The link stage flop keeps its master and place through repair, so the
legalizer failed on a locked cell of a unit region. With every cell free,
the legalizer returned cells to their rows' orientation, which undid the
clock stage's mirroring, and the stale wires of 85,543 nets made it a full
detailed route, about two hours on 12 threads. The third run took the
parasitics from the final stage of route-2 instead of extracting in its
own session, moved the 525 new cells that repair had put over the ways to
the spine's edge, and took every cell out of its region for the
legalization. The legalizer had not finished after 35 minutes, and the run
was stopped with the session's time for the detailed route gone.

What failed or was not checked
==============================

No ECO database, extraction or sign-off figure came of the study, and the
figures after repair rest on estimates for the changed nets. The earlier
runs extracted in the same session in which they repaired, and the final
stage notes that extraction rewrites the wires of the database that it
reads, so the script now reads the final stage's parasitics instead. Why
the locked legalization is slow or fails in the unit regions was not
found. The next attempt places the new cells itself, beside their drivers
or loads on free sites, and legalizes only those, and the worst setup
paths need the spine's floorplan and wiring changed, since new cells alone
did not move the worst slack.
