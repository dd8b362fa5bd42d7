========================================
Cluster top, the new RTL and its bank
========================================

Run route-12 builds the top with ``make cluster THREADS=8`` on commit
``a3bfe65``, against run bank-19. It is the first top from the RTL that
mends the four defects listed in the README's section "RTL". The flow is
route-11's, with one change that this run is the first to use. When the
repair's detailed route stops on a pin without an access point (DRT-1231),
``flow/cluster/route_repair_run`` starts the repair again in a new session
with that pin's net destroyed before the route, up to four attempts.

The run finished its global route and was in detailed routing when the
session's end stopped it. ``make cluster`` restarts it from the detailed
route if the build folder is kept, and from synthesis if it is not.

Synthesis and placement
=======================

The register port's captured copy of ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` adds 41 flops to ``llc_regs``, and the scheduler's retry
register a few cells to the controller. The top's own logic comes to 60,225
cells, against 60,081 before::

    module             cells   flops   icg buffers   area um2
    llc_controller     30185    7626    24    2766     4412.4
    llc_regs            1524     288     2     155      202.2
    own logic          60225   14406    60    7362     8559.3

Placement ends close to route-11::

    place        wns    -17.7 ps  tns      -21.7 ps  hold   -33.0 ps  instances  92599  cell area 14209.5 um2  utilization  79.8%

=================================== ============ ============
Figure                              Route-11     Route-12
=================================== ============ ============
Own cells at synthesis              60,081       60,225
Setup and hold after placement (ps) -16.8, -27.5 -17.7, -33.0
Instances after placement           92,472       92,599
=================================== ============ ============

The clock stage
===============

The clock stage took 2,565 s on 8 threads. Its hold loop mended 4,136
register inputs with 4,943 ``HB4xp67`` cells, and the stage ends close to
route-11::

    cts_built    wns    -95.2 ps  tns   -35607.7 ps  hold  -158.2 ps  instances  93661  cell area 14436.5 um2  utilization  79.9%
    cts          wns    -95.5 ps  tns   -35839.2 ps  hold   -34.1 ps  instances 118855  cell area 17144.3 um2  utilization  80.7%

======================================= ============= =============
Figure                                  Route-11      Route-12
======================================= ============= =============
Setup and hold after the tree (ps)      -81.6, -36.2  -95.5, -34.1
Instances after the tree                118,390       118,855
Hold cells of the clock stage's loop    4,876         4,943
Setup and hold at global route (ps)     -269.8, -39.0 -338.0, -43.4
======================================= ============= =============

Global routing
==============

Global routing took 649 s and left no overflow. The fullest 10 um slice of
the spine uses 89.5% of its M2, M4 and M6::

    route_global wns   -338.0 ps  tns  -790898.8 ps  hold   -43.4 ps  instances 118855  cell area 17144.3 um2  utilization  80.7%
    period 952 ps: setup slack -384.5 ps, 9242 failing endpoints, 23236 cells on their worst paths (19.5% of 118855 instances; an ECO may touch 3%)

.. image:: img/cluster_route12_grt_congestion.png
   :alt: Route-12's routing congestion after global route

Setup reads 68.2 ps worse than route-11's -269.8 ps. The worst path runs from
``rst_n`` to ``u_memif/u_port_reset_sync.u_second``, in the path-delay group
of the reset's crossing bound. It has not been traced. The detailed route had
started when the session ended.

What failed or went unchecked
=============================

The run has no detailed route, final stage, GDS or sign-off, and the top's DRC on grid
L has not run. The retry of the repair's route after a router stop has not
run on a design. Every top figure in the README that names an earlier run
comes from the old RTL.
