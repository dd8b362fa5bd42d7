===================================================
Cluster top, the register port's reset gate
===================================================

Run route-13 builds the top with ``make cluster THREADS=12`` on commit
``c3c0a0d``, against run bank-19. Its RTL differs from route-12's in one
gate. The register port's request now reaches its ``clk`` synchronizer
through a gate with the synchronized ``cfg_clk`` reset, so that a power-up
with ``cfg_clk`` stopped performs no access (README, section "RTL"). The
SDC bounds the new path from the reset synchronizer into ``clk``. The flow
files are route-12's. The bank was not built again, since its RTL and flow
did not change.

Synthesis to global route
=========================

The gate adds a few cells to ``llc_regs``, and the top's own logic comes to
60,478 cells, against 60,225 in route-12::

    llc_regs            1536     288     2     170      202.8
    own logic          60478   14406    60    7344     8539.9

    place        wns    -17.2 ps  tns      -65.4 ps  hold   -34.1 ps  instances  92861  cell area 14201.1 um2  utilization  79.8%
    cts          wns   -113.6 ps  tns   -42608.0 ps  hold   -43.8 ps  instances 119231  cell area 17144.9 um2  utilization  80.7%
    route_global wns   -290.3 ps  tns  -647780.1 ps  hold   -26.6 ps  instances 119231  cell area 17144.9 um2  utilization  80.7%
    period 952 ps: setup slack -336.9 ps, 8846 failing endpoints, 22701 cells on their worst paths (19.0% of 119231 instances; an ECO may touch 3%)

The clock stage's hold loop mended 4,383 register inputs with 5,049
``HB4xp67`` cells. Global routing left no overflow, and the fullest 10 um
slice of the spine uses 89.1% of its M2, M4 and M6.

.. image:: img/cluster_route13_grt_congestion.png
   :alt: Route-13's routing congestion after global route

Detailed route, repair and final stage
======================================

The detailed route ended without a violation after eight passes (35,581,
7,183, 5,561, 379, 39, 3, 3 and 0 violations) in 3,102 s. Its extracted
route read -269.5 ps of setup and -13.2 ps of hold. The repair ECO added
309 cells for transitions and capacitance and mended 8 hold pins with one
``HB4xp67`` cell at a pin and 12 on the paths' branches. Its route of 655
nets ended with no violation on the first attempt::

    Route repair: 309 cells for transitions and capacitance
    Route repair: 8 pins mended with 1 HB4xp67_ASAP7_75t_L cells at the pins and 12 on their paths' branches, 0 cells taken out for setup, 0 branch searches failed
    Route repair violations: 0
    Route repair attempt 1: exit code 0

The final stage found the level taps 18 to 68 ps after the registers' mean
at SS. Its balance round brought every tap within 4.2 ps of the mean, but
it took the westbound link at 952 ps from -34.3 to -40.8 ps, so the guard
undid the level taps' 57 swaps, and then the memif tap's single swap for
the same reason::

    Balance round 1: costs link, so its 57 swaps of the level taps are undone
    Balance round 1: the column taps alone cost link, so their 1 swaps are undone
    final        wns   -143.7 ps  tns  -240327.0 ps  hold    -5.1 ps  instances 2203885  cell area 17210.2 um2  utilization  80.7%

.. image:: img/cluster_route13_final.png
   :alt: Route-13 after the final stage

The stages took 52 s for synthesis, 233 s for the floorplan, 404 s for
placement, 2,535 s for the clock tree, 684 s for global routing, 3,102 s
for the detailed route, 2,667 s for the repair, 1,695 s for the final stage
and 53 s for the GDS, all on 12 threads.

The final stage reads 68.3 ps better than route-12's. The design differs by
one gate in the register port, far from the spine, so the gain comes from a
different placement and route of the same logic and not from a change that
a later run would keep. This record does not trace it further.

Sign-off
========

The whole sign-off ran on the final database and GDS, on commit
``c3c0a0d`` with its bench::

    signoff run signoff/cluster.toml --record -j 8

It ended ``SIGNOFF FAIL``. Twenty checks passed, among them DRC, LVS,
equivalence, rtl, routing, crossings (11 of 11, with the new reset
crossing), sdc, constrained, exceptions and goals::

    fail setup/func/SS: -0.15652 ns (at least 0), u_way6/dout_beat[337] to u_way7/din_beat[335]; 6410 of 32048 endpoints miss, by 277.8 ns in all
    fail hold/func/FF: -0.003761 ns (at least 0), evict_ready to u_memif/count_q[0]_reg/D; 4 of 32287 endpoints miss, by 0.006361 ns in all
    fail slew/func/SS: 225 pins over; worst wire17128/A 0.5798 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.077081 ns (at most 0.05), u_controller/u_tracker.tag_q[112]_reg/CLK at 0.8573, mean 0.9344; 46 of 5480 port registers over
    fail slew/func/TT: 123.99 ps (at most 60), u_spine/bank_rst_n[2]_reg/CLK; 38 of 14406 pins over
    fail llc_bank: build/signoff/bank/report.json says PASS, but changed since: rtl/llc_regs.sv

Four failures are not the layout's. That commit's new bench check forced
the request flop by a hierarchical name. The design check refuses that, and
the gate-level, mutant and activity benches could not build, so design,
gatesim and power failed, and the IR check had no activity to run on. The
next commit, ``d0e2afa``, drives the check from the ports alone, and
``signoff run signoff/cluster.toml --only design,bench,coverage,mutants,gatesim
--out build/signoff/cluster-route13-function -j 3`` then passed design (14
of 14), bench, coverage and gatesim (24 of 24), with mutants at 24 of 30. The
``levels`` check reads the bank's whole run as out of date because
``rtl/llc_regs.sv`` is in the bank's design description, so the bank needs
its whole run again. Power and IR drop were not measured on route-13.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-12
     - Route-13
   * - Setup and hold at global route (ps)
     - -338.0 and -43.4
     - -290.3 and -26.6
   * - Detailed route
     - 0 violations after ten passes
     - 0 violations after eight passes
   * - Setup, TNS and hold after the final stage (ps)
     - -212.0, -338,163 and -7.4
     - -143.7, -240,327 and -5.1
   * - Sign-off setup, SS func (ps)
     - -224.9 (7,253 endpoints, by group)
     - -156.5 (6,410 endpoints, whole run)
   * - Sign-off hold, FF (ps)
     - -7.5 (7 endpoints)
     - -3.8 (4 endpoints)
   * - Transition misses at SS, TT and FF (pins)
     - 260, 199 and 199
     - 225, 165 and 173
   * - Port registers from the mean at SS, clock slew at TT
     - 81.1 ps, 134.0 ps
     - 77.1 ps, 124.0 ps

``tests/scan/run cluster`` shifted all 106 chains of the final netlists,
``make scan-exceptions`` passed on them, and ``make figures`` counts
104,225 cells with 2,900 SLVT (2.8%) and 16,763.5 um2 of cell area.
``make handoff-base`` rebuilt the base views on two threads.

Second whole run
----------------

The bank's whole runs were made again on the RTL of ``d0e2afa``, so that
``levels`` reads them as current. Run bank-signoff-8 passed all 28 checks
with the figures of bank-signoff-7 (+54.6 ps setup, +3.0 ps hold, 77.5 mW),
and run bank-eco-signoff-4 passed 28 checks and stopped in ``frozen`` as
before. The top's whole run was then made again on the same database::

    signoff run signoff/cluster.toml --out build/signoff/cluster --record -j 8

Its first attempt was killed by the kernel for lack of memory 37 minutes in,
while the ECO revision's whole run shared the machine, and the second ran
alongside the ECO run's last hour. It ended ``SIGNOFF FAIL`` with 23 checks
passed in 9,237 s. Design (14 of 14), gate simulation, power and the
bank's ``levels`` item now pass. ``levels`` failed only on the pending row
``cluster:levels``, which had nothing left to excuse, and the row is now
removed. Slack, electrical and clocks read the figures of the first whole
run. The IR check and mutants miss::

    fail drop/VDD: 6.2926 % (at most 2.5), 44 mV at u_way2 (392.148, 265.545)
    fail drop/VSS: 6.1206 % (at most 2.5), 42.8 mV at u_way7 (868.212, 70.072)
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    fail pending/*: nothing fails under the pending row cluster:levels: remove the row

The run records a power of 657.0 mW at the typical corner.

With the ways' current along their straps, ``scripts/ir_spread`` reads::

    VDD  ways   1.186% (with the bank's 0.310%: 1.496%)  top cells   1.296% at FILLER_551_88  pass
    VSS  ways   1.561% (with the bank's 0.310%: 1.871%)  top cells   1.763% at link_repeater1367  pass

``make flat-timing`` on the final netlists and parasitics of both levels
reads::

    func   slow  setup    -176.8 ps  tns    -292240.1 ps  hold      17.9 ps  fail ( negative setup slack;)
    func   fast  setup     126.6 ps  tns          0.0 ps  hold      -3.7 ps  fail ( negative hold slack;)
    shift  fast  setup     396.2 ps  tns          0.0 ps  hold      -3.7 ps  fail ( negative hold slack;)

Its worst setup path runs from ``u_way6/u_send_path.dout_valid_reg`` to
``u_way7/din_q[335]_reg``. Of its 1,067 ps from clock to data, the sending
way takes 176 ps, the spine's SLVT logic 741 ps and the hold buffers at way
7's input 150 ps. Flat setup is 20.3 ps worse than sign-off's, and its hold
miss is sign-off's.

What failed or was not checked
==============================

The top is not signed off. Setup, hold, transitions, the clock figures,
the IR check and mutants miss. The cause of the 68 ps gain over route-12
and the 20.3 ps gap between flat and sign-off setup were not traced.
