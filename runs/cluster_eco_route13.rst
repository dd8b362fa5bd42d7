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

What failed or was not checked
==============================

The ECO top misses 952 ps by 191.8 ps and is not signed off at 1.05 GHz.
Its whole ``signoff run signoff/cluster_eco.toml --record -j 5`` was still
running when the session ended. By then lock, size, design (14 of 14),
structure, frozen (24 of 24), equiv, bench, coverage, gatesim (24 of 24),
grid, rtl and placement had passed. No other verdict of that run exists,
and ``make handoff-eco`` was not run, so the ECO revision's hand-off views
in ``build/handoff/eco`` are not rebuilt from this round.
