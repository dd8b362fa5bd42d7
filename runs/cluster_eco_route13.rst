==============================================================
Cluster top timing ECO to 1.05 GHz, round 1 on run route-13
==============================================================

This round runs the project's ECO flow (``make cluster-eco
cluster-eco-timing``, pinned to 3 threads) on the final database of run
route-13 (record "Cluster top, the register port's reset gate"), with the
ways of run bank-eco-5. RTL, floorplan, pins, macros and the clock tree are
the base's, and the round only swaps the threshold voltage of cells in
place. It took 790 s::

    start      func  ss wns  -191.7 ps  tns -542979.8 ps  hold   17.9 ps  failing endpoints  8393
    Vt swap pass 1: 500 paths within 0 ps, 1061 cells swapped, 0 undone for hold, worst slack -191.8 ps, total negative slack -487879 ps
    Vt swap pass 4: 500 paths within 0 ps, 10 cells swapped, 0 undone for hold, worst slack -191.8 ps, total negative slack -439817 ps
    Vt swaps: 2000

Results
=======

Both databases were timed at 952 ps with the ECO ways' views, one session
for each mode.

========== ====== ========= =========== ========== ========= =========== ==========
Mode       Corner Base WNS  Base TNS    Base hold  ECO WNS   ECO TNS     ECO hold
========== ====== ========= =========== ========== ========= =========== ==========
func       SS     -191.7    -542,979.8  17.9       -191.8    -439,817.1  17.9
func       FF     81.8      0.0         -5.1       81.8      0.0         -4.9
shift      SS     231.2     0.0         17.9       231.2     0.0         17.9
shift      FF     396.2     0.0         -5.1       396.2     0.0         -4.9
========== ====== ========= =========== ========== ========= =========== ==========

Failing endpoints in the functional mode at SS went from 8,393 to 7,910.

``scripts/eco_touched build/cluster/final.odb build/cluster_eco/final.odb``::

    swapped      2000
    touched      2000 of 104233 instances, 1.92% against 3.0%
    SLVT         4900 of 104225 cells, 4.70% against 25.0%
    eco_touched: PASS

The round moves no cell and routes no wire, so its layout looks like
route-13's.

.. image:: img/cluster_route13_final.png
   :alt: Route-13 after the final stage, the layout that the ECO round keeps

Sign-off
========

The whole sign-off ran on the ECO database and GDS, on commit ``a98f35b``,
whose RTL and bench are those of ``d0e2afa``, for 9,836 s::

    signoff run signoff/cluster_eco.toml --out build/signoff/cluster_eco --record -j 5

It ended ``SIGNOFF FAIL`` with 24 checks passed, among them ``frozen`` (24
of 24), DRC, LVS, equivalence, routing, crossings and the constraint
checks::

    fail setup/func/SS: -0.19178 ns (at least 0), u_way6/dout_beat[337] to u_way7/din_beat[335]; 7857 of 32048 endpoints miss, by 432 ns in all
    fail setup/func/TT: -0.008391 ns (at least 0), memif_cluster_id[5]_reg/QN to u_memif/store_q[0][261]_reg/D; 3 of 32048 endpoints miss, by 0.02334 ns in all
    fail hold/func/FF: -0.003622 ns (at least 0), evict_ready to u_memif/count_q[0]_reg/D; 4 of 32287 endpoints miss, by 0.006222 ns in all
    fail slew/func/SS: 225 pins over; worst wire17128/A 0.5798 ns (at most 0.32), u_spine/inject_armed_near[5]_reg/SE 0.5494 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.077081 ns (at most 0.0476), u_controller/u_tracker.tag_q[112]_reg/CLK at 0.8573, mean 0.9344; 46 of 5480 port registers over
    fail slew/func/TT: 123.99 ps (at most 60), u_spine/bank_rst_n[2]_reg/CLK; 38 of 14406 pins over
    fail drop/VDD: 6.4429 % (at most 2.5), 45.1 mV at u_way2 (392.148, 265.545)
    fail drop/VSS: 6.2669 % (at most 2.5), 43.9 mV at u_way7 (868.212, 70.072)
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    fail llc_bank: build/signoff/bank_eco/report.json says OPEN [open: listed at the block's level]

Sign-off's setup of -191.8 ps equals the round's own figure. Transitions,
clock skew and clock slew are the base's, since the round keeps every wire
and buffer. The port skew limit scales with the period to 47.6 ps. The IR
check draws each way's current at one node at its centre (pending row
``cluster_eco:ir``), and ``scripts/ir_spread`` with each way's 79.38 mW along
its straps reads::

    VDD  ways   1.194% (with the bank's 0.325%: 1.519%)  top cells   1.363% at FILLER_551_88  pass
    VSS  ways   1.568% (with the bank's 0.325%: 1.893%)  top cells   1.824% at link_repeater1367  pass

``levels`` is open because the ECO bank's whole run bank-eco-signoff-4 stops
in ``frozen`` (pending row ``bank_eco:frozen``). The run records a power of
673.7 mW at the typical corner.

Flat timing of the ECO netlists at 952 ps (``make signoff``'s ECO step of
``scripts/flat_timing``) reads::

    func   slow  setup    -224.9 ps  tns    -513769.6 ps  hold      17.9 ps  fail ( negative setup slack;)
    func   fast  setup      81.8 ps  tns          0.0 ps  hold      -3.6 ps  fail ( negative hold slack;)
    shift  fast  setup     396.2 ps  tns          0.0 ps  hold      -3.6 ps  fail ( negative hold slack;)

Its worst setup path is the same path family as sign-off's, from
``u_way6/u_send_path.dout_valid_reg`` to ``u_way7/din_q[335]_reg``, 33.1 ps
worse than sign-off, which times each way by its Liberty view. The scan
shift simulation of the ECO netlists passed all 106 chains, and ``make
handoff-eco`` rebuilt the ECO revision's views from this round on two
threads.

.. list-table::
   :header-rows: 1

   * - Figure at 0.952 ns
     - Route-13 before the round
     - Cluster-eco-4
   * - Setup, SS func (ps)
     - -191.7 (8,393 endpoints, round's timing)
     - -191.8 (7,857 endpoints, sign-off)
   * - TNS, SS func (ps)
     - -542,980 (round's timing)
     - -439,817 (round's timing), 432 ns in all at sign-off
   * - Hold, FF (ps)
     - -5.1 (round's timing)
     - -3.6 (sign-off)
   * - SLVT cells
     - 2,900 (2.8%)
     - 4,900 (4.70%)
   * - Instances touched
     - none
     - 2,000 of 104,233 (1.92%)

What failed or was not checked
==============================

The ECO top misses 0.952 ns by 191.8 ps and is not signed off at 1.05 GHz.
The round swaps only the top's own cells. On the worst path the sending
way's clock-to-output and the hold buffers at the receiving way's input lie
inside the bank, whose own round found nothing to swap. The ECO layout has no picture of its
own. The gap of 33.1 ps between flat and sign-off setup was not traced.
