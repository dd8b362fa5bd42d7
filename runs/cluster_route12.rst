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

The run stopped in its detailed route at the end of one session, and
``make cluster THREADS=12`` on commit ``9ea6a30`` restarted it there from
the kept build folder. The flow files had not changed since ``a3bfe65``, so
every stage's inputs hashed the same and only the detailed route and the
stages after it ran again, on 12 threads.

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
way 3's ``dout_beat[337]`` through the spine's merge to the controller's
``mrsp_data[23]_reg``. The way's clock-to-output takes 521.3 ps of it, and
two wire repeaters across the spine take 347.2 ps. The paths from the reset
ports, which the report lists first in the path-delay group, meet their
crossing bound with 106.3 ps to spare::

    u_way3/dout_beat[337] (llc_bank)                         521.3 1228.2 v
    wire5693/Y (BUFx16f_ASAP7_75t_L)                         189.0 1856.9 v
    wire5692/Y (BUFx16f_ASAP7_75t_L)                         158.2 2015.1 v
    u_controller/mrsp_data[23]_reg/D (SDFHx1_ASAP7_75t_L)          2156.0 v
                                                                   -338.0   slack (VIOLATED)

Detailed route, repair and final stage
======================================

The detailed route ended without a violation after ten passes (35,195,
7,023, 5,470, 475, 151, 60, 23, 1, 1 and 0 violations) in 3,209 s. Its
extracted route read -324.7 ps of setup and -42.8 ps of hold. The repair
ECO added 285 cells for transitions and capacitance and mended 32 hold
pins with 23 ``HB4xp67`` cells at the pins and 9 on their paths' branches.
Its route of 665 nets ended with 0 violations on the first attempt, so the
retry after a router stop did not come into play::

    Route repair: 285 cells for transitions and capacitance
    Route repair: 32 pins mended with 23 HB4xp67_ASAP7_75t_L cells at the pins and 9 on their paths' branches, 0 cells taken out for setup, 0 branch searches failed
    Route repair violations: 0
    Route repair attempt 1: exit code 0

The final stage found level taps 0 and 1 about 72 ps after the registers'
mean at SS. Its first balance round brought every tap within 11.1 ps of the
mean but left setup at -212.1 ps and took the westbound link at 952 ps from
-66.3 to -73.0 ps, so the guard undid the level taps' swaps and kept only
the column taps'::

    Balance round 1: costs link, so its 70 swaps of the level taps are undone
    final        wns   -212.0 ps  tns  -338163.3 ps  hold    -7.4 ps  instances 2203486  cell area 17208.4 um2  utilization  80.7%

The worst path after the final stage runs, like route-10's, from a way's
read data across the spine, here from way 3's ``dout_beat[337]`` to the
controller's ``mrsp_data[79]_reg``. Its two wire repeaters, already SLVT,
take 314.2 ps.

.. image:: img/cluster_route12_final.png
   :alt: Route-12 after the final stage

The stages took 57 s for synthesis, 232 s for the floorplan, 382 s for
placement, 2,565 s for the clock tree and 649 s for global routing on 8
threads, and 3,209 s for the detailed route, 2,188 s for the repair, 1,388 s
for the final stage and 48 s for the GDS on 12 threads.

Sign-off
========

The sign-off checks of slack and electrical ran on the final database::

    signoff run signoff/cluster.toml --only slack,electrical --out build/signoff/cluster-route12 -j 6

It read::

    fail setup/func/SS: -0.22491 ns (at least 0), u_way3/dout_beat[337] to u_controller/mrsp_data[79]_reg/D; 7253 of 32048 endpoints miss, by 384.2 ns in all
    fail setup/func/TT: -0.004446 ns (at least 0), u_way3/dout_beat[337] to u_controller/mrsp_data[79]_reg/D; 2 of 32048 endpoints miss, by 0.005953 ns in all
    fail hold/func/FF: -0.007503 ns (at least 0), fill_hdr[5] to u_memif/complete_tag_q[3]_reg/D; 7 of 32287 endpoints miss, by 0.03759 ns in all
    fail slew/func/SS: 260 pins over; worst u_spine/_16388_/A1 0.5409 ns (at most 0.32), u_link/wb_out[54]_reg/D 0.5372 ns (at most 0.32)

Hold in shift mode reads the same as in func. Setup at sign-off is 12.9 ps
worse than the final stage's. Hold misses on the same paths from
``fill_hdr[5]`` into the memif's ``complete_tag_q`` as in route-10, by 7.5 ps
where route-10 missed by 19.0 ps. The link's second stages' D pins miss
their transition again, as route-10's record expected once the far-end
repeater was dropped.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-12
   * - RTL
     - before the four port defects were mended
     - with them mended
   * - Setup and hold at global route (ps)
     - -250.1 and -13.8
     - -338.0 and -43.4
   * - Detailed route
     - 0 violations after nine passes
     - 0 violations after ten passes
   * - Setup, TNS and hold after the final stage (ps)
     - -164.9, -231,727 and -16.8
     - -212.0, -338,163 and -7.4
   * - Sign-off setup, SS func (ps)
     - -177.7 (6,618 endpoints)
     - -224.9 (7,253 of 32,048 endpoints)
   * - Sign-off setup, TT func (ps)
     - -7.0 (1 endpoint)
     - -4.4 (2 endpoints)
   * - Sign-off hold, FF (ps)
     - -19.0 (4 endpoints)
     - -7.5 (7 endpoints)
   * - Transition misses at SS, TT and FF (pins)
     - 171, 131 and 125
     - 260, 199 and 199

The clock, DRC and IR checks ran each with its own output folder, and the
power check with the IR check::

    signoff run signoff/cluster.toml --only clocks --out build/signoff/cluster-route12-clocks -j 2
    signoff run signoff/cluster.toml --only drc --out build/signoff/cluster-route12-drc -j 7
    signoff run signoff/cluster.toml --only power,ir --out build/signoff/cluster -j 6

The DRC is the first on a GDS with grid L. The deck judged no marker in the
687 of the die's 3,434 windows that it ran on, and its only failing item
was the pending row ``cluster:drc``, which had nothing left under it::

    drc_violations 0
    note: the deck ran on 687 of the die's 3434 windows; --seed draws others
    note: 241277 markers lie in 17 rules that stock blocks break too, and are not judged
    fail pending/*: nothing fails under the pending row cluster:drc: remove the row

The clock check reads the port registers' spread and the clock slew close
to route-9's, since the final stage left the level taps unbalanced::

    fail port_skew/func/SS/clk: 0.081113 ns (at most 0.05), u_controller/u_tracker.tag_q[13]_reg/CLK at 0.8439, mean 0.925; 46 of 5480 port registers over
    fail slew/func/TT: 133.97 ps (at most 60), u_spine/bank_rst_n[3]_reg/CLK; 42 of 14406 pins over

The IR check still puts each way's current on one node at its centre and
reads 6.29% on VDD and 6.12% on VSS. ``scripts/ir_spread`` with each way's
current along its straps reads::

    VDD  ways   1.190% (with the bank's 0.31%: 1.500%)  top cells   1.329% at clkbuf_leaf_8_clock_tap_controller_net_regs  pass
    VSS  ways   1.564% (with the bank's 0.31%: 1.874%)  top cells   1.766% at link_repeater1367  pass

Flat timing, scan and hand-off views
====================================

``make flat-timing`` (``scripts/flat_timing`` on three threads) on the final
netlists and parasitics of both levels gives::

    func   slow  setup    -217.2 ps  tns    -399759.1 ps  hold      -4.9 ps  fail ( negative setup slack; negative hold slack;)
    shift  slow  setup      46.1 ps  tns          0.0 ps  hold      13.5 ps  pass
    func   fast  setup     124.5 ps  tns          0.0 ps  hold     -12.3 ps  fail ( negative hold slack;)
    shift  fast  setup     231.1 ps  tns          0.0 ps  hold      -7.7 ps  fail ( negative hold slack;)

Flat setup is 7.7 ps better than sign-off's. The flat hold miss at FF runs
from ``u_way5/sts_status[0]_reg`` inside the way to
``u_spine/ctrl_way_status[235]_reg``, 4.8 ps worse than sign-off's worst,
which times the way by its Liberty view. The next flat misses are sign-off's
paths from ``fill_hdr[5]``.

``tests/scan/run cluster`` shifted all 106 chains of the final netlists,
and ``make scan-exceptions`` passed on them. ``make handoff-base`` wrote
the base revision's views of bank-19 and route-12 on two threads.

Other checks by group
=====================

The remaining checks ran by group, each with its own output folder, on the
same database, GDS and netlists::

    signoff run signoff/cluster.toml --only size,rtl,structure,crossings,placement,macros,grid,routing,antenna,corners,parasitics,sdc,constrained,exceptions,levels --out build/signoff/cluster-route12-layout -j 4
    signoff run signoff/cluster.toml --only lvs,equiv --out build/signoff/cluster-route12-lvs -j 8
    signoff run signoff/cluster.toml --only design,bench,coverage,mutants --out build/signoff/cluster-rtl -j 10
    signoff run signoff/cluster.toml --only gatesim --out build/signoff/cluster-gatesim -j 4
    signoff run signoff/cluster.toml --only bench,size,goals,faults --out build/signoff/cluster-goals -j 4

============ ======================================================================
Check        Result
============ ======================================================================
size         PASS, 2 of 2 items
rtl          PASS, 6 of 6 items
structure    PASS, 7 of 7 items
crossings    PASS, 10 of 10 items
placement    PASS, 4 of 4 items
macros       PASS, 7 of 7 items
grid         PASS, 7 of 7 items
corners      PASS, 11 of 11 items
parasitics   PASS, 3 of 3 items
antenna      N/A, the kit has no antenna rules
routing      PASS, 6 of 6 items
sdc          PASS, 23 of 23 items
constrained  PASS, 19 of 19 items
exceptions   PASS, 3 of 3 items
levels       PASS, 1 of 1 item
lvs          PASS, 7 of 7 items
equiv        PASS, 6 of 6 items
design       PASS, 14 of 14 items
bench        PASS, 16 of 16 items
coverage     PASS, 3 of 3 items
gatesim      PASS, 24 of 24 items
power        PASS, 4 of 4 items, 656.9 mW
mutants      OPEN, 24 of 30 caught over all modules (80%, at least 85), 17 of 20 in control logic
goals        3 of 4 items pass; the group had no check that measures the die area
faults       N/A, no fault is listed
============ ======================================================================

The mutant draw on the present RTL has six survivors, one more than the
draw on cc931df. The new one is the reset of the second stage of the
register port's acknowledge synchronizer, which the verification
document's table of survivors already lists. ``make figures`` gives the die
area as 337,866.0 um2 against the goal of 348,000.

What failed or went unchecked
=============================

Setup misses by 224.9 ps at sign-off, 47.2 ps more than route-10's on the
old RTL, and the cause of the difference has not been traced beyond the
worst path. Hold misses by 7.5 ps on the paths from ``fill_hdr[5]``, whose
setup slack stops the repair from adding hold cells. The transitions, the
clock spread and slew, the IR check (a ``tool:`` row) and the mutants miss
as listed. The DRC ran on a fifth of the die's windows, as the check draws
them. The checks ran by group, not as one whole ``signoff run``, so no
verdict of the whole exists for this run. The ``frozen``, ``rebuilt`` and
``record`` checks did not run, and ``runs/signoff.csv`` still holds
route-2's figures for the top.
