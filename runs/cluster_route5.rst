=====================================================
Cluster top, spine regions in the flow
=====================================================

Run route-5 builds the top from synthesis with the spine regions of the
study "Cluster top, placement of the spine's chains" in the placement
stage. The flow is that of release 1.0 with one change: the placement
stage first fences the spine's stage registers in a band 30 um wide at the
middle channel and each level's decode, tap and merge cells in that
level's column (``flow/cluster/spine_regions.tcl`` on the branch
``spine-flow``, commit ``43a0660``). The run used ``THREADS=8`` on 7 cores
with its own build folder (``make CLUSTER_DIR=build/cluster5``) and the
views of run bank-15.

Stage times
===========

========= ========= ===== ======= ======= ============ ==========
Synthesis Floorplan Scan  Place   Clock   Global route Bank views
                                  tree
========= ========= ===== ======= ======= ============ ==========
54 s      199 s     9 s   382 s   2,239 s 663 s        76 s
========= ========= ===== ======= ======= ============ ==========

Results
=======

The placement step found the same cells as the study on route-4's scan
database::

    Spine registers: 538 westbound stages, 471 eastbound stages, 32 others
    Stage region x 496.4 to 526.4 um, 1628.1 um2 for 1009 registers of 367.8 um2 (22.6%)
    Spine cells by level: 0 2537, 1 3394, 2 2853, 3 2712, reset gates of the stages 50

=============================== ============== ============== ==============
Figure                          route-4        study          route-5
=============================== ============== ============== ==============
Placement, setup                -24.1 ps       -7.1 ps        -7.1 ps
Clock stage, setup (estimate)   -60.6 ps       -108.2 ps      -108.2 ps
Clock stage, hold (estimate)    -2.1 ps        -1.5 ps        -1.5 ps
Instances after the clock stage 112,894        114,596        114,596
Global route overflow           0              0              0
Global route, setup             -418.0 ps      -288.9 ps      -273.5 ps
Global route, TNS               -955,198 ps    -542,963 ps    -531,440 ps
Global route, hold              -14.1 ps       -22.6 ps       -27.1 ps
Global route, slew violators    1,123          285            280
Spine's fullest 10 um slice     81.3%          88.7%          88.4%
=============================== ============== ============== ==============

The clock stage gave the study's figures exactly on 8 threads, where the
study ran it on 6. The global route differs by 15.4 ps of setup, and the
cause was not traced.

The named paths at global route, in ps:

================ ======== ========
Path             route-4  route-5
================ ======== ========
issue_loop       -68.1    -55.7
status_far       -274.6   +90.7
status_grant     -32.2    -28.8
west_chain_far   -20.8    -66.0
west_chain_near  -329.3   -130.1
east_chain_near  -83.4    +41.6
east_chain_far   -322.7   -113.3
link_eastbound   +221.0   +187.6
link_westbound   +270.7   +304.0
scan_way_in      -221.1   -112.8
scan_way_out     -273.2   -273.5
================ ======== ========

The worst path is now ``scan_way_out``, from way 7's ``scan_out[0]`` to
the scan input of its port stage ``scan_out[70]_reg`` at the west edge,
about 900 um away, which the constraints time in the functional mode as
well. The worst chain paths start at the stages' hit registers
(``west_stage_hit``, ``east_stage_hit``), whose select trees reach the
ways' 288 data pins. At the speed grade's period the stage reads::

    period 1000 ps: setup slack -273.5 ps, 5323 failing endpoints, 13075 cells on their worst paths (11.4% of 114596 instances; an ECO may touch 3%)
    period 952 ps: setup slack -320.0 ps, 7112 failing endpoints, 17361 cells on their worst paths (15.1% of 114596 instances; an ECO may touch 3%)

.. image:: img/cluster_route5_grt_congestion.png

The congestion picture shows the spine fuller in the middle, where the
stage band now gathers both chains.

Detailed route
==============

The detailed route started from this global route at 22:30 on the same 8
threads and was stopped in its tenth pass, 91 minutes in, since it no
longer converged within the session. Its violation counts after each pass,
against run route-4's:

===== ========== ==========
Pass  route-4    route-5
===== ========== ==========
0     28,385     30,860
1     7,145      10,878
2     5,483      10,316
3     609        3,912
4     99         2,921
5     28         2,375
6     9          2,036
7     7          1,915
8     7          1,724
9     0          1,646
===== ========== ==========

Route-4 was clean after its ninth pass. Route-5 kept about 1,650
violations, losing only 5 to 10% a pass from the sixth on. The pass
reports do not say where the violations lie, and no violation report was
written, so the cause was not read. The spine's fullest slice rose from
81.3 to 88.4% with the stage band, and that band, where both chains now
end and restart in 30 um, is the first place to look.

A later run of the first five passes from this global route, with the
violation report written, put every violation at the edges between the
level columns, where the placer had piled the chain cells against the
fences (record "Cluster top, spine regions spread at their edges").

What failed or was not checked
==============================

The top still misses 1.0 GHz by 273.5 ps at global route, and hold by 27.1
ps. The spine regions are not in release 1.0. The detailed route was stopped
with 1,646 violations, so the run has no final database, extraction or
sign-off figure. The scan port paths in the
functional mode were not studied.
