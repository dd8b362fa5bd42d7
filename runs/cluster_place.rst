=================================
Cluster top, first placement
=================================

The top was synthesized with the eight ways as black boxes, given provisional
views of the placed bank (an abstract LEF and Liberty written from the placed
database, one corner a session), floorplanned at 1,000.7 x 333.7 um and placed
with 4 threads. The north-row ways stand in R0 at y = 195.48 um and the
south-row ways in MX at y = 1.08 um, at x = 40.2, 278.2, 516.2 and 754.3 um, so
the channels between ways are 10 um wide and the spine between the rows is
58 um high. Regions hold the controller, spine and memory-interface logic in
their columns and the spine.

============================ ============== ================
Figure                       Placement      Global route
============================ ============== ================
WNS                          -3,076 ps      -2,804 ps
TNS                          -1,333,608 ps  -2,699,936 ps
Instances                    94,370         94,370
Top cell area                13,993 um2     13,993 um2
Overflow                     none           14,774
============================ ============== ================

The worst path crosses the die twice in one cycle. ``init_done`` leaves the
controller column at the west end and gates ``fill_ready`` in the memory
interface at the east end, and the result is then ANDed with the clk reset
synchronizer's output, which also stands at the west end, before it returns to
the ``fill_ready`` pin on the east edge::

    u_controller/init_done_reg -> 7 x BUFx16f across the die -> u_memif/_13740_ (OA31)
      -> 11 x BUFx12 back west -> _10_ (AND2, reset gating) -> 10 x BUFx12 east
      -> fill_ready (out)                                          slack -2,804 ps

The path classes that the plan names came out as follows after global route.

===================================== ============ =================================================================
Class                                 Slack (ps)   Worst path
===================================== ============ =================================================================
issue loop                            -238.4       ``u_tracker.valid_q[0]`` to ``u_tracker.credit_q[7]``
status to grant, levels 0 and 1       -867.2       ``u_way2/sts_status[39]`` to ``u_scheduler.round_robin_q[1]``
status to grant, levels 2 and 3       -1,100.4     ``u_spine/ctrl_way_status[315]`` to ``u_scheduler.round_robin_q[1]``
west chain, far half                  -109.3       ``u_way7/dout_beat[337]`` to ``u_spine/west_stage[111]``
west chain, near half                 -713.1       ``u_spine/west_stage[3]`` to ``u_way2/din_beat[337]``
east chain, near half                 -133.8       ``u_way2/dout_beat[337]`` to ``u_spine/east_stage[299]``
east chain, far half                  -407.2       ``u_spine/east_stage[2]`` to ``u_way4/din_beat[47]``
link, eastbound                       -570.4       ``u_link/eb_stage_west[53]`` to ``u_link/eb_out[53]``
link, westbound                       -634.3       ``u_link/wb_stage_east[222]`` to ``u_link/wb_out[222]``
===================================== ============ =================================================================

Global route overflowed on M2 to M7 (14,774 in all, 8,130 of them on M6),
so the wire delays above are optimistic where the router detours.

Diagnosis and next fixes
========================

The placement is not yet a test of the floorplan, because the top's logic does
not stay where the data flow needs it. The next run takes these fixes, each
from a path above.

- ``memif`` keeps its own registered copy of ``init_done``, and the east
  ports' valid and ready outputs are gated by a second clk reset synchronizer
  in the east column, so that no output path crosses the die.
- The status-to-grant loop is the plan's riskiest path. A status from level 1
  travels about 300 um and then passes the whole grant decision in one cycle.
  If floorplan work cannot close it, the statuses are registered at the
  controller. That costs one cycle and gives read-hit latencies of 11 and 15
  cycles, exactly the limits.
- The link's 288-bit stages cross 1,000 um in one cycle. They need their own
  routing on M6 and M7 with wide repeaters in the channels, as the plan
  states, and a clear M6 band, where most of the overflow lies.

Run cluster-place-2: repair with the regions in force
=====================================================

The second run kept the same floorplan and repaired the long nets after
legalization with the regions in force. The link now meets at placement, and
the worst placed path is logic depth inside the controller rather than wire.

============================ ============== ================
Figure                       Placement      Global route
============================ ============== ================
WNS                          -854.2 ps      -1,173.7 ps
TNS                          -837,826 ps    -2,696,276 ps
Instances                    88,048         88,048
Top cell area                12,355 um2     12,355 um2
Overflow                     none           17,076
============================ ============== ================

===================================== ================== ==================
Class                                 Placed slack (ps)  Routed slack (ps)
===================================== ================== ==================
issue loop                            -192.2             -206.5
status to grant, levels 0 and 1       -675.7             -864.5
status to grant, levels 2 and 3       -842.4             -1,155.5
west chain, far half                  +136.3             -97.7
west chain, near half                 -167.6             -641.5
east chain, near half                 +188.4             -128.5
east chain, far half                  -134.7             -392.0
link, eastbound                       +274.8             -424.2
link, westbound                       +271.7             -445.1
===================================== ================== ==================

The worst placed path runs through about 26 cells of the controller, from a
tracker register through the completion matching of a promotion to
``u_promote_table.hit_done_q[2]``. It needs a pipeline stage in the RTL, as do
the status-to-grant loop and the tracker's credit update. The routed figures
rest on a route that still overflows by 17,076, mostly on M2 to M6, so they
are pessimistic where the detours are long.

What was not checked
====================

The bank views are provisional, written from the placed bank rather than a
routed one, so every path into or out of a way rests on estimated delays. No
clock tree, hold repair, detailed route or power analysis was run on the top.

.. image:: img/cluster_place.png

Run cluster-place-3: retimed controller and timing repair
=========================================================

This run placed the RTL of the commit that registers the way statuses at the
controller (read-hit latency 11 and 15 cycles), with the bank views written
from the placed database of run bank-6 and the cluster flow scripts as they
stood in the working tree at that time. The flow's placement stage runs no
timing repair, so a scratch step loaded the placed database, ran
``repair_timing -setup`` and legalized again. The figures after that step are
in the last column.

===================================== ============== ================
Figure                                Placement      After repair
===================================== ============== ================
WNS                                   -485.7 ps      -349.2 ps
TNS                                   -357,688 ps    -38,276 ps
Failing endpoints (first 3,000)       2,646          653
===================================== ============== ================

The placed worst path ran from the ``clk`` reset synchronizer at the west end
through 25 repeaters to the memory interface's beat registers at the east end
(-485.7 ps, 382 endpoints). The commit after this run gives ``memif`` a
synchronizer of its own, as it already had for its port gating. Timing repair
took the chain paths from about -300 ps to within a few ps of zero, since
most of their loss was unsized gates on the merge and tap selects::

    before repair  u_way0/dout_beat[337] -> ... INVx1 (204 ps) -> ... -> u_way1/din_beat[305]   -307.0 ps
    after repair   u_way0/dout_beat[337] -> ... INVx6 (76 ps)  -> ... -> u_way1/din_beat[305]     +7.4 ps

After repair the failing paths fell into these groups, by the instances at
their two ends.

===================================== ============ ===========
From and to                           Slack (ps)   Endpoints
===================================== ============ ===========
``u_way6`` and ``u_way7`` scan out    -349.2       80
``cluster_id`` to ``memif``           -143.6       28
``u_controller`` internal             -84.3        157
``u_way0`` to ``u_way2``              -83.5        14
``clk`` reset synchronizer to memif   -81.4        242
``memif`` to ``u_way6`` and ``u_way7`` -69.0       327
``u_way6`` to ``u_way4``              -55.3        21
``u_way1`` to ``u_controller``        -47.9        24
===================================== ============ ===========

The scan-out and ``cluster_id`` groups are pin placement. In the ``func``
mode every port keeps its 40% budget, and ``flow/cluster/pins.tcl`` puts every
``scan_in``, ``scan_out`` and ``cluster_id`` pin on the west edge, up to
1,000 um from the east ways and from ``memif``, which use them.
The controller group is the slow-class grant, which the unplaced timing had
already shown at +176 ps. The remaining groups are within 90 ps and are the
subject of the next placement with repair in the flow itself.

What was not checked
====================

The run did not go to global route. The bank views came from an earlier
bank RTL than the one now committed. No clock tree was built.

.. image:: img/cluster_place3_density.png
