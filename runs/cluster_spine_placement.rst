===============================================
Cluster top, placement of the spine's chains
===============================================

The spine carries the command and status paths and the two chains between
the controller's column and the east column. The specification gives each
path one register stage between levels 1 and 2 (section "Spine and
chains"), so a chain's cycle spans two levels by design: about 475 um from
the middle channel (x 511.4 um) to the controller's registers and about
470 um to the east column. This record reads where run route-4 placed the
stage registers and the cells between them, and describes a placement study
that fences them where the chains run. The study starts from run route-4's
scan database (RTL and flow of commit ``8dd767b``, views of run bank-15) and
changes no flow script.

Where run route-4 placed the spine
==================================

``flow/studies/spine_paths.tcl`` reports the x of the stage registers and
of every cell on the worst chain paths of a database. On route-4's global
route database, in um:

============================ ========= ======= ======= =======
Stage registers              Registers Min     Median  Max
============================ ========= ======= ======= =======
West chain (``west_stage``)  337       464.5   601.0   737.5
Far ways' status             188       474.7   596.5   861.2
East chain (``east_stage``)  337       277.0   475.5   531.0
Search slot                  39        506.6   513.6   545.9
Operation slot               45        529.9   605.6   622.1
Search valid and mask        5         39.1    39.1    39.6
============================ ========= ======= ======= =======

The placer is not timing-driven, so each stage register lies where its
wires are shortest, pulled toward the side with more pins. The west chain's
and the far status registers went up to 350 um east of the middle channel,
and the search slot's valid bits went to the west end of the spine. The
three worst paths at global route, with their cells west to east or east to
west as the data runs:

================ ========================================================= =========
Path             Cells and their x (um)                                    Slack
================ ========================================================= =========
west_chain_near  ``west_stage[206]_reg`` 629.6, inverter 546.5, buffers    -329.3 ps
                 522.2 and 474.3, level 1 merge 423.1 and 329.2, repeaters
                 236.8 and 150.9, ``mrsp_data[157]_reg`` 34.7
east_chain_far   ``east_stage[14]_reg`` 472.1, inverter 567.3, buffers      -322.7 ps
                 593.8 and 644.8, level 2 merge 698.7, repeaters 736.2 and
                 872.7, way 7's tap 872.5, ``u_way7/din_beat[14]`` 873.4
status_far       ``ctrl_way_status[326]_reg`` 691.4, inverter 692.2,        -274.6 ps
                 repeaters 622.8, 476.5, 330.3 and 184.0, status decode
                 33.6 to 32.6
================ ========================================================= =========

West_chain_near and status_far thus cross 595 and 659 um, 120 and 180 um
more than the stage's place allows, and spend 1,149 and 1,050 ps of data
delay on it at global route. East_chain_far runs one way over 401 um from a
stage register 39 um west of the middle channel, and its miss is the level-1
tap's leaf clock (record "Cluster top, hold at the pins and the clock at
global route") and 338 ps in its stage register and first inverter, since
the flop (SDFHx1) drives the 95 um wire to that inverter.

Chains that are merged between their pins also run both ways. The near
half of the east chain goes from way 1's pin at x 180.4 to its source gate
at 323.9, back to the merge at 261.4 and then east to its stage at 471.6.
The far half of the west chain goes from way 7 at 894.5 to 681.2, back to
the merge at 755.0 and west again to its stage at 532.8. The operation
path from the controller's register at x 37 to way 0's ``cmd_op`` pin at
x 40 runs through a decode gate at x 359 and so crosses 640 um of spine.

The constraints
===============

``flow/studies/spine_placement.tcl`` reads a scan database, adds the
regions below and writes ``2_scan.odb`` into ``BUILD_DIR``, where you then
run the flow's own stage scripts. It finds every cell by structure, not by
name.

- Stage registers: the spine's registers whose fan-in comes from the far
  side (ways 4 to 7 and memif) and whose fan-out reaches no far pin, and the
  reverse, 538 westbound and 471 eastbound. They are fenced in a region
  30 um wide over the spine's height, centred on the middle channel
  (x 496.4 to 526.4 um, 22.6% full).
- Levels, with ``SPINE_LEVELS=1``: every other spine cell gets the column of
  one level. A cell whose fan-out reaches the ways of one level only is that
  level's decode or tap. A chain cell sits where its chain takes its last
  way source, the westmost level on a chain to the controller or a west
  stage and the eastmost on a chain to memif or an east stage. The gates
  that reset a stage register's data join the stage region. The columns end
  at the channels' centres, and the spine's region keeps level 0's column
  under its own name, since the flow's scripts read it.

You run the study and the flow's placement so::

    SPINE_LEVELS=1 SCAN_DB=build/cluster/2_scan.odb BUILD_DIR=build/spine \
      FLOW_HOME=/opt/orfs/flow FLOW_BLOCK=cluster BANK_VIEWS=build/cluster/bank_views \
      THREADS=6 openroad -no_init -no_splash -exit flow/studies/spine_placement.tcl
    BUILD_DIR=build/spine FLOW_HOME=/opt/orfs/flow FLOW_BLOCK=cluster \
      BANK_VIEWS=build/cluster/bank_views CLUSTER_SDC=sdc/cluster.sdc THREADS=6 \
      xvfb-run -a -s "-screen 0 1920x1080x24" openroad -no_init -no_splash -gui -exit \
      flow/cluster/place.tcl

and then the trial route (``flow/cluster/grt.tcl``), the clock stage
(``flow/cluster/cts.tcl``, without the GUI) and the global route stage
(``flow/cluster/route_global.tcl``) in the same build folder. The paths
report takes ``PATHS_DB``, ``PATHS_LABEL``, ``STAGE_LIST`` (the study's
``reports/spine_stages.txt``) and ``PATHS_SUMMARY`` (a named paths
summary).

Trial routes
============

Each placement was judged first by the flow's trial global route, with
ideal clocks. The stage region alone was placed on 3 threads and routed on
6, the levels without the reset gates were placed and routed on 2 threads
and with them on 6, and route-4's own placement was routed on 3 and again
on 6, with the same figures. Slack in ps:

================== ========= ======== ============= ==============
Figure             route-4   Stage    Stage and     Stage, levels
                   placement region   levels        and reset gates
================== ========= ======== ============= ==============
Placement, setup   -24.1     -54.5    -4.7          -7.1
Trial route, setup -433.4    -628.1   -423.0        -190.3
Trial route, TNS   -571,340  -682,920 -179,860      -119,725
west_chain_near    -255.8    -214.1   -58.5         -55.8
east_chain_far     -246.3    -217.9   -21.0         -24.8
status_far         +8.5      +88.8    +202.5        +212.2
west_chain_far     -67.7     -56.2    -62.7         -91.2
east_chain_near    -189.1    -121.0   +145.6        +134.8
Overflow           0         0        0             0
================== ========= ======== ============= ==============

The stage region alone took 12 to 80 ps off each chain path but left the
decodes where they were, and the operation path to way 0 through its
decode gate at x 359 then set the worst path at -628.1 ps::

    u_controller/op[54]_reg/QN -> u_spine/_17420_/Y (NAND3x2) 661.4 ps -> u_way0/cmd_op[46] 1361.7 ps, slack -628.1

With the levels, the decode moved to level 0 and every chain path came
within 63 ps, but the gates that reset the far status stages sat at level 3
with their data, and the reset from the controller's column crossed to them
and back (-423.0 ps, ``u_clk_reset_sync.u_second`` to
``ctrl_way_status[352]_reg``). With those gates in the stage region the
worst path is the operation slot's stage to a far way's decode::

    u_spine/memif_op[52]_reg/QN -> u_spine/_17461_/Y (AND2x4) 719.5 ps -> u_way6/cmd_op[21] 1006.9 ps, slack -190.3

The clock stage and global route
================================

The placement with the stage, the levels and the reset gates then went
through the flow's clock stage and global route stage on 6 threads (route-4
had 8). Placement took 7 minutes, the
clock stage 48 and the global route 9. Both stages are the flow's own,
so the figures compare directly with run route-4:

=============================== ============== ===============
Figure                          route-4        Spine placement
=============================== ============== ===============
Placement, setup                -24.1 ps       -7.1 ps
Clock stage, setup (estimate)   -60.6 ps       -108.2 ps
Clock stage, hold (estimate)    -2.1 ps        -1.5 ps
Register inputs mended for hold 561            851
Instances after the clock stage 112,894        114,596
Cell area                       16,413.3 um2   16,700.4 um2
Global route overflow           0              0
Global route, setup             -418.0 ps      -288.9 ps
Global route, TNS               -955,198 ps    -542,963 ps
Global route, hold              -14.1 ps       -22.6 ps
Global route, slew violators    1,123          285
Fullest 10 um slice of spine    81.3%          88.7%
Longest hop in a scan chain     429.4 um       619.5 um
=============================== ============== ===============

The named paths at global route, in ps:

================ ======== ===============
Path             route-4  Spine placement
================ ======== ===============
west_chain_near  -329.3   -131.1
east_chain_far   -322.7   -147.5
status_far       -274.6   +81.6
west_chain_far   -20.8    -113.9
east_chain_near  -83.4    +50.5
issue_loop       -68.1    -64.3
status_grant     -32.2    -32.5
scan_way_out     -273.2   -288.9
link_eastbound   +221.0   +241.4
link_westbound   +270.7   +253.0
================ ======== ===============

The stage registers now lie between x 496.5 and 525.0 um. On the three
paths that route-4 missed by most, a stage register's output now takes 84
to 113 ps, against 164 to 191 ps in route-4, since it drives a buffer
beside it and not a wire to the next level. The worst paths out of the
stage now start at its hit registers, which select a way's 288 taps. The east
chain's hit register for way 7 at x 498.6 runs one way to the level's
merge at 753.4, and its select tree then spreads over the way's width
(buffers at 760.8 and 849.4, tap at 766.3)::

    u_spine/east_stage_hit[7]_reg/CLK 974.5 ps (level 1 tap) -> u_way7/din_beat[48] 1814.7 ps, required 1667.2 ps, slack -147.5

The far half of the west chain now spans the whole way from level 3 to the
middle channel, where route-4 had half of its stage registers 90 um or
more east of it, and reads -113.9 ps. The worst path of the top is a way's
scan output to its port stage at the west edge, which crosses the die in
one cycle when scan enable is left free. It read -273.2 ps in route-4 and
does not depend on the spine::

    period 1000 ps: setup slack -288.9 ps, 6115 failing endpoints, 14404 cells on their worst paths (12.6% of 114596 instances; an ECO may touch 3%)
    period 952 ps: setup slack -335.4 ps, 7860 failing endpoints, 17824 cells on their worst paths (15.6% of 114596 instances; an ECO may touch 3%)

Route-4 read 7,756 and 8,821 failing endpoints there, with 15.9% and 18.2%
of its instances on their worst paths. The placement of the chains thus
accounts for 175 to 356 ps of the misses of the three paths named above,
and it moves the top's worst slack by 129 ps, but the top still misses
1.0 GHz at global route. The clock skew between the level taps and the
controller, which the record "Cluster top, hold at the pins and the clock
at global route" traced, is untouched, and the hit selects' fan-out across
a way is now the chains' limit. The spine's fullest slice, at the edge of
levels 0 and 1, is 7.4 points fuller than in route-4, without overflow.

What failed or was not checked
==============================

- The study stops at global route. Hold, slew and skew after extraction,
  the detailed route, IR drop and DRC were not run.
- The stage region alone and the first level rule were judged by their
  trial routes only, with ideal clocks, and did not go through the clock
  stage. The placements and trial routes ran on 2 to 6 threads, and the
  clock stage on 6 against route-4's 8. Route-4's placement gave the same
  trial route figures on 3 and on 6 threads, but whether the thread count
  moves the placement or the clock stage was not checked.
- The stage region alone was placed with an earlier revision of the study,
  whose groups and boxes are the same as the committed study's without
  ``SPINE_LEVELS``. This was compared on the written scan databases.
- The level rule places about 11,500 spine cells by the sides of their
  cones. Only the cells on the named paths were read back.
- The scan chains' longest hop grew from 429.4 to 619.5 um, since the
  stitching by location joins the stage region's registers to far
  neighbours. Timing in the shift mode was not read.
- The flow's spine congestion report reads the first box of the region
  named spine, which the study gives level 0 (90.7% at x 269.1 um). The
  whole spine's figure above was read from the global route database by
  ``flow/studies/spine_paths.tcl`` with ``PATHS_CONGESTION=1``, which gives
  route-4's 81.3% at x 279.1 um exactly.
- The worst non-scan path of the top after the clock stage was not read,
  since a global route database read back does not give its routes to the
  parasitics estimate.
- The flow keeps its placement unchanged. The regions live in the study
  only.
