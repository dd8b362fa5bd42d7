=======================================
Cluster clock tree on the routed bank
=======================================

Run cluster-place-9 placed the top of commit 91eb18b with the ways' views
written from the routed bank (run bank-14) and its extracted parasitics, and
run cts-4 built the clock tree on it with the flow of commit f64fce6. Both
used 4 threads. The clock stage failed in its last legalization, so no
``5_cts.odb`` was written and no global route, detailed route or GDS of the
top followed.

Placement with the routed bank's views
======================================

A view of the routed bank carries the way's own clock tree path, 308.5 ps at
SS, which the earlier placements did not see. With ideal clocks the top
takes it off every check at a way's capture, so the paths into the ways read
worse at placement than with the provisional views (-94.5 ps against
-23.9 ps in run cluster-place-8), while the paths into the spine's stages
meet::

    place        wns    -94.5 ps  tns   -50286.1 ps  hold   -49.4 ps  instances  91502  cell area 13987.1 um2
    place      east_chain_near  slack     48.4 ps  u_way1/dout_beat[337] -> u_spine/east_stage_hit[4]_reg/D
    place      issue_loop       slack      1.4 ps

The picture shows the placement density: the controller column at the west,
the spine between the rows, the channels and the memif column at the east,
whose middle is the densest part of the top.

.. image:: img/cluster_place9_density.png

The ways' clock pins
====================

The tap balancing now also counts the ways. It reads each level tap's output
and delays every tap until a way fed from its level's tap, through its clock
buffer and up to 120 um of wire, clocks its registers no later than the
top's registers::

    Tap level0     output  473.0 ps, a way's registers from it at  826.5 ps
    Tap register target 826.5 ps
    Tap controller mean latency  840.9 ps
    Tap level0     mean latency  827.9 ps

Every way's pin then came within 5 ps of its target at SS and within 20 ps
at FF, where run cts-3 had them 62 to 102 ps late::

    way      feed                                 delays     ss_ps ss_target     ff_ps ff_target
    u_way7   clock_tap_level3                          2     529.0     530.1     347.2     354.3
    u_way5   clock_delay_level216010                   1     534.3     530.1     339.2     354.3
    u_way3   clock_delay_level116008                   0     525.6     530.1     334.6     354.3
    u_way1   clock_tap_level0                          1     531.7     530.1     357.1     354.3

Tree and repair
===============

A study run of the clock stage up to its ways' report on the same placement,
followed by ``flow/studies/clock_latency.tcl``, grouped the registers by the
clock gate or tap above them. The gated branches' means spread from
774.6 to 872.3 ps at SS around the taps' 814 to 867 ps, so the gated and
ungated branches stand within about 100 ps of each other.

With the tree built, the paths that the plan names met or missed by tens of
picoseconds. Setup repair, which had not finished in run cts-3, ended after
1,300 iterations with 647 cells resized, 57 buffers and 28 clones, with the
reset bound still the worst path and 5,034 endpoints short::

    cts_built  west_chain_near  slack    -66.1 ps  u_spine/west_stage[116]_reg/QN -> u_way1/din_beat[116]
    cts_built  east_chain_near  slack     -7.2 ps  u_way1/dout_beat[337] -> u_spine/east_stage_hit[4]_reg/D
    cts_built  east_chain_far   slack    -62.2 ps  u_spine/east_stage_hit[7]_reg/QN -> u_way7/din_beat[48]
    final |       0 |     647 |       57 |     28 |     0 |    +0.0% | -486.559 |   -61882.5 |  -188119.9 |   5034 | u_memif/u_port_reset_sync.u_second/SETN

Hold repair found 13,369 endpoints and inserted 17,153 buffers. On the
study run's tree, ``flow/studies/hold_misses.tcl`` counted 6,704 hold misses
with placement wires, and their sources show the cause:

========================================= ======== ==============
Paths                                     Misses   Worst (ps)
========================================= ======== ==============
Input ports into the controller           2,338    -112.5
Input ports into memif                    1,042    -129.7
Input ports into the link                 576      -95.4
Scan shift inside the controller          1,646    -51.1
Scan shift inside memif                   472      -64.8
Other                                     630      -91.5
========================================= ======== ==============

An input port's hold counts from the mean clock arrival with a budget of 0,
and the top's registers sit about 830 ps deep at SS and 540 ps at FF. The
5% derates on that depth and the spread between branches then leave the
later registers up to 130 ps short. The depth follows from the floorplan:
the clock enters at the west edge, and a way at level 3 clocks its
registers 308.5 ps after its pin, so the top's registers must wait for it.

The legalization after hold repair then failed in the memif column, which
is 18 um wide and held the fill port's buffers::

    [INFO RSZ-0032] Inserted 17153 hold buffers.
    Moved 1109 cells off the banks, joined 17238 new cells to their regions
    [ERROR DPL-0017] cannot place instance u_memif/store_q\[3\]\[81\]_reg.

Reset bound
===========

The worst setup path is the reset's bound. The constraints bound every path
from ``rst_n`` to 1,000 ps with ``-ignore_clock_latency``, as the limits'
largest ``set_max_delay`` allows, but its input delay refers to a register
near the mean arrival, so the path starts at that register's latency
(896.5 ps) and misses by 514.7 ps at the memif synchronizers, about 600 um
from the pin. This miss follows the tree's depth and stays until either is
changed.

======================== ================= ================= =============
Figure                   cluster-place-8   cluster-place-9   cts-4
======================== ================= ================= =============
Bank views               provisional       routed            routed
WNS (ps)                 -23.9             -94.5             -486.6 (reset)
Worst way pin at SS      not built         not built         +4.2 ps late
Hold buffers             none              none              17,153
Instances                91,464            91,502            94,624 before hold repair
End                      placed            placed            DPL-0017
======================== ================= ================= =============

What failed or was not checked
==============================

Run cts-4 wrote no database, so nothing after the tree was run on it. A first
run of the same stage, stopped during its setup repair, had shown that the
cfg_clk chain's scan ports were timed against ``clk``; the constraints now
time them against ``cfg_clk``, and run cts-4 reused the placement of
run cluster-place-9, whose stage stamps were carried over by hand, since
those ports met with ideal clocks. The spread of the gated branches was not
balanced, and the scan chains' hold misses were not traced further than the
table above.

Second pass: source decode and a wider memif column
===================================================

Runs cluster-place-10, cts-5 and route-1 carried the top of commit 5498d4f
from synthesis through the global route with repair, with 4 threads. Three
changes stood against the first pass. The spine decodes each chain source's
destination before the merge, the memif column is 24 um wide, and the reset
ports mark their clock without the mean arrival's reference pin, so that the
reset's bound covers the wire alone.

The source decode took the near half of the east chain from +48.4 ps to
+166.8 ps at placement, and the top from -94.5 ps to -24.1 ps. The picture
shows the placement density, with the wider memif column at the east edge
now below the controller column's density.

.. image:: img/cluster_place10_density.png

The clock stage then finished. Every way's clock pin landed within 14.5 ps
of its target at SS and 21.7 ps at FF, setup repair took the top from
-131.8 ps to -17.3 ps, and hold repair left 91.6 ps on a memif register when
it reached its buffer limit::

    cts_built    wns   -131.8 ps  tns   -81157.8 ps  hold  -133.9 ps  instances  93961
    cts          wns    -35.8 ps  tns    -1859.6 ps  hold   -91.0 ps  instances 110716  cell area 15679.8 um2
    cts        west_chain_near  slack     -4.5 ps  u_spine/west_stage[135]_reg/QN -> u_way1/din_beat[135]
    cts        east_chain_far   slack     -7.4 ps  u_spine/east_stage[210]_reg/QN -> u_way7/din_beat[210]

The global route had no overflow, and before its repair the chains' taps
missed again, by up to 367.7 ps::

    route_global wns   -484.9 ps  tns -1014128.7 ps  hold   -71.6 ps  instances 110716
    route_global west_chain_near  slack   -367.7 ps  u_spine/west_stage[91]_reg/QN -> u_way1/din_beat[91]
    route_global east_chain_far   slack   -328.7 ps  u_spine/east_stage[210]_reg/QN -> u_way7/din_beat[210]
    route_global east_chain_near  slack   -144.1 ps  u_way1/dout_beat[337] -> u_spine/east_stage[21]_reg/D

Much of that loss is in the clock. With global-route wires on the clock
nets, the stage flop of the worst path is clocked at 1,082.9 ps, 248 ps
after the level-1 tap's mean latency at the clock stage (834.7 ps). Its own
latency at the clock stage was not read. Its branch passes 16
delay buffers behind the level-1 tap and then a leaf buffer whose input wire
takes about 70 ps, while ``u_way1`` is fed from the level-0 tap ahead of any
delay buffers::

     1    0.9   16.7  104.4  543.9 ^ clock_tap_level1/Y (BUFx16f_ASAP7_75t_L)
     1    0.9   10.9   22.1  566.1 ^ clock_delay_level115567/Y (BUFx2_ASAP7_75t_L)
     ...
     1    2.4   19.5   24.5  893.6 ^ clock_delay_level115522/Y (BUFx2_ASAP7_75t_L)
     2   21.7   27.1   28.6  922.2 ^ clkbuf_0_clock_tap_level1_net/Y (BUFx16f_ASAP7_75t_L)
    18   38.8   47.0   31.0  983.9 ^ clkbuf_2_3_0_clock_tap_level1_net/Y (BUFx12f_ASAP7_75t_L)
    11    9.0   27.5   98.2 1082.1 ^ clkbuf_leaf_31_clock_tap_level1_net/Y (BUFx8_ASAP7_75t_L)
                27.6    0.9 1082.9 ^ u_spine/west_stage[91]_reg/CLK (SDFHx1_ASAP7_75t_L)

The clock stage balances the taps with placement wires on M5 and M6, and the
tree's own nets then route differently, so the next pass needs the tree
timed with routed clock wires before the ways' feeds are chosen, or a
shallower top tree with fewer delay buffers behind the taps.

A later study (run record "Cluster top, first detailed route", section
"Where the global route loses its slack") read every register's
latency with both kinds of wires and corrects this reading. The 1,082.9 ps
above is derated and the 834.7 ps is not. With global-route wires every
register is clocked 81 to 92 ps later than at the clock stage, and none more
than 87 ps after the new mean, so the clock explains a small part of the
miss and the data wires on M2 the larger part.

What failed or was not checked in the second pass
=================================================

The repair after the global route of run route-1 began with
``repair_design`` on the global-route parasitics and printed no progress
line in 62 minutes, at 110% of one core, so it was stopped and no
``6_grt.odb`` was written. Its setup and hold repair, the slack gate and
every later stage did not run. The repair at global route needs a cheaper
form at this size, for example ``repair_design`` limited to the nets that
break a limit, or the slew and capacitance repair kept at the clock stage
with a routed-wire estimate. The latency of the stage flops at the clock
stage and the spread of all registers with routed clock wires were not read.
