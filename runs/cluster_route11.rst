=============================================
Cluster top, hold on branches and a late memif
=============================================

Run route-11 built the top with ``make cluster THREADS=12`` on a new
machine, against the bank of run bank-16. Its flow is that of commit
``0fd726b``, which keeps one link repeater just outside each outer way and
drops route-10's repeater at the second stage's end, with two changes to
the repair on the route. Commit ``5a6af30`` puts hold cells on a hold
path's branch where the register's own pin has no setup slack for one,
and commit ``239ad57`` reads the pin of a router stop (DRT-1231) from the
router's log. The repair's route did not converge after that stop, and the
run was stopped there, so it has no final stage and no sign-off.

Results up to the route
=======================

Placement and the clock tree came out close to route-10. The clock stage's
hold loop mended 4,250 register inputs with 4,876 ``HB4xp67`` cells::

    place        wns    -16.8 ps  tns      -30.1 ps  hold   -27.5 ps  instances  92472  cell area 14179.2 um2  utilization  79.8%
    cts          wns    -81.6 ps  tns   -39783.0 ps  hold   -36.2 ps  instances 118390  cell area 17080.5 um2  utilization  80.7%
    route_global wns   -269.8 ps  tns  -525239.2 ps  hold   -39.0 ps  instances 118390  cell area 17080.5 um2  utilization  80.7%
    period 952 ps: setup slack -316.3 ps, 9235 failing endpoints, 23245 cells on their worst paths (19.6% of 118390 instances; an ECO may touch 3%)

.. image:: img/cluster_route11_grt_congestion.png
   :alt: Route-11's routing congestion after global route

Global routing left no overflow, and the fullest 10 um slice of the spine
used 89.3% of its M2, M4 and M6. The picture shows the usage after global
route, with the spine full between the way rows and the columns at the
west and east edges. The detailed route ended without a
violation after 3,801 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-11
   * - Setup after placement (ps)
     - -16.8
     - -16.8
   * - Setup and hold after the tree (ps)
     - -90.8 and -36.4
     - -81.6 and -36.2
   * - Setup and hold at global route (ps)
     - -250.1 and -13.8
     - -269.8 and -39.0
   * - Failing endpoints and cells on their paths at 952 ps, global route
     - 9,216 and 23,049 (19.4%)
     - 9,235 and 23,245 (19.6%)
   * - Detailed route
     - 0 violations
     - 0 violations
   * - Setup and hold on the extracted route, before repair (ps)
     - not recorded
     - -290.7 and -59.8

The memif tap is late
=====================

The repair stage timed the extracted route at -290.7 ps of setup and
-59.8 ps of hold, with 775 register inputs within its 10 ps hold margin
and 490 of them failing, all in ``u_memif``. Of those, 474 are
``line_data_q`` inputs from ``fill_data``, at about -20 ps. The link's
westbound path reads -68.1 ps, while the eastbound path reads +85.2 ps::

    route_repair_start wns   -290.7 ps  tns  -637521.6 ps  hold   -59.8 ps  instances 118390  cell area 17080.5 um2  utilization  80.7%
    route_repair_start link_eastbound   slack     85.2 ps  u_link/eb_stage_west[154]_reg/QN -> u_link/eb_out[154]_reg/D
    route_repair_start link_westbound   slack    -68.1 ps  u_link/wb_stage_east[99]_reg/QN -> u_link/wb_out[99]_reg/D

Both come from the memif tap's clock. A study session on the routed
database and its parasitics (not committed) gave each tap's mean clock
arrival::

    taps: all          ss   14315 registers, mean   946.2 ps
    taps: controller   ss    8570 registers, mean   929.8 ps
    taps: memif        ss    4687 registers, mean   976.2 ps
    taps: memif        ff    4687 registers, mean   672.8 ps
    taps: all          ff   14315 registers, mean   649.2 ps

The memif registers clock 30.0 ps after the mean at SS and 23.6 ps after
it at FF, and 46.4 ps after the controller's at SS. The tap buffer
``clock_tap_memif`` alone takes 171.9 ps at SS with the late derate on
its routed wire, where the clock stage's estimate gave 130.3 ps with the
early derate, or about 144 ps with the late one. The memory port's input delays count
from the mean, so every short path from ``fill_data`` into the memif
misses hold by about the tap's lateness. The westbound link launches on
the late memif tap and is captured on the early controller tap. The final
stage's clock balance is the step that moves the taps, and it did not
run.

Hold on branches
================

The four ``complete_tag_q`` misses of route-10 share their D pins with a
tag bit that has no setup slack, so no hold cell fits at the pin. The
repair now walks back along the worst hold path to the first input whose
setup slack leaves room for a cell, here the AND gate's input from
``fill_hdr[5]``. On route-11's route it mended 6 pins with 12 cells on
branches and took hold from -65.2 to -37.2 ps::

    Route repair: 775 pins and 0 ports within 10 ps
    Route repair: 6 pins mended with 0 HB4xp67_ASAP7_75t_L cells at the pins and 12 on their paths' branches, 0 cells taken out for setup, 0 branch searches failed
    route_repair_placed wns   -290.7 ps  tns  -588508.1 ps  hold   -37.2 ps  instances 118676  cell area 17141.7 um2  utilization  80.7%

The ``line_data_q`` inputs keep their misses. Their paths carry about
45 ps of setup slack, less than one ``HB4xp67`` costs at SS, and their
branches have no more. A smaller delay cell would fit them, and the loop
uses only the largest.

Router stop
===========

The repair's first detailed route stopped ten minutes in on
``u_memif/wait_set_q[51]_reg/SE``, a scan enable pin that the ECO had not
touched::

    [ERROR DRT-1231] Pin u_memif/wait_set_q\[51\]_reg/SE does not have access point
    Detailed route stopped: DRT-1231

The error's own message holds only its code, so the stage could not name
the net and failed. Commit ``239ad57`` reads the router's log for the
names. With it, the stage destroyed the scan enable net's wire (62 pins)
and called the router again in the same session. That route passed the
pin but did not converge. It read 16,442, 7,340, 7,183 and 7,003
violations after its first passes and then stayed at 6,999 through all
20, mostly shorts between the ECO's new nets and wires already routed,
all over the die::

    [INFO DRT-0199]   Number of violations = 6999.
    Reroute round 1: 6999 violations, 499 nets changed by the ECO
       4208 violation type: Short
       1610 violation type: Lef58EolKeepOut
        425 violation type: Lef58CutSpacingTable

Route-10's repair routed 607 such nets to 0 violations in one call, and
the 12 branch cells of this run lie in the memif only, so the second call
of the router in one session is the likely cause. The run was stopped in
the first reroute round. Commit ``bde1fd5`` now stops the stage at such a
router stop and names the pin. A retry that starts a new session on the
database with the named nets' wires destroyed is the next step, and it
has not been tried.

What failed or went unchecked
=============================

The run has no repaired database, final stage, GDS or sign-off. The link's
westbound path and the memif's input hold miss at the route, and the
clock balance that would move the memif tap did not run. No DRC has run
on grid L's GDS since run route-6's grid. The branch repair was seen to
work on the clock stage's database and on the route, but its effect at
sign-off is not known.
