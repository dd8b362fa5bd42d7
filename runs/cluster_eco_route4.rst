==============================================================
Cluster top timing ECO to 1.05 GHz, round 1 on run route-4
==============================================================

This round repeats the top's Vt-swap round (record "Cluster top timing ECO
to 1.05 GHz, round 1") on the final database of run route-4 (record
"Cluster top, detailed route and clock balance"), with the ways of the
bank's ECO round (run bank-eco-2). It ran on commit ``6e97c27`` with the
round's pinned 3 threads on 2 cores (``make cluster-eco``, then ``make
cluster-eco-timing`` for the base). RTL, floorplan, pins, macros and the
clock tree stay as they are.

Round 1
=======

The base misses 952 ps by 394.0 ps at SS, which no Vt swap within 3% of
the instances recovers, so the round swaps only. It took 677 s, and its
seven passes left the worst path where it was::

    Vt swap pass 1: 500 paths within 0 ps, 382 cells swapped, 0 undone for hold, worst slack -394.0 ps, total negative slack -897572 ps
    Vt swap pass 7: 1000 paths within 0 ps, 650 cells swapped, 0 undone for hold, worst slack -394.2 ps, total negative slack -827904 ps
    Vt swaps: 2000

Of the 2,000 swaps, 1,337 are in the spine, 274 in the controller, 58 in
``memif`` and 331 at the top's own level. By kind, 962 are buffers, 258
AO22, 225 OR2 and 176 AO222 gates. No cell moved and no net was routed
again.

The worst path runs from way 0's ``dout_beat[337]`` to the controller's
``mrsp_data[238]_reg``. The way's clock-to-output is 511.2 ps, and the
rest is the spine's read-data select and a 600 um wire of three
``BUFx24`` repeaters (56.4, 243.6 and 102.0 ps), every cell of it already
SLVT.

Results
=======

Both databases were timed at 952 ps with the ECO ways' views and their own
extracted parasitics, one session for each mode.

========== ====== ========= =========== ========== ========= =========== ==========
Mode       Corner Base WNS  Base TNS    Base hold  ECO WNS   ECO TNS     ECO hold
========== ====== ========= =========== ========== ========= =========== ==========
func       SS     -394.0    -964,470.1  8.6        -394.2    -827,903.7  8.6
func       FF     -61.8     -287.6      -7.8       -62.0     -289.3      -7.8
shift      SS     117.3     0.0         8.6        117.3     0.0         8.6
shift      FF     352.8     0.0         -7.8       352.8     0.0         -7.8
========== ====== ========= =========== ========== ========= =========== ==========

Failing endpoints in the functional mode at SS went from 7,753 to 7,597.

``scripts/eco_touched build/cluster/final.odb build/cluster_eco/final.odb``::

    swapped      2000
    resized         0
    moved           0
    added           0
    removed         0
    touched      2000 of 97574 instances, 2.05% against 3.0%
    SLVT         3917 of 97566 cells, 4.01% against 25.0%
    eco_touched: PASS

The base holds 1,917 SLVT cells (2.0%), all from the final stage's ECO and
clock balance.

What failed or was not checked
==============================

The ECO top misses 952 ps by 394.2 ps and is not signed off at 1.05 GHz.
At the fast corner eight functional endpoints miss setup by up to 62.0 ps,
and hold misses by 7.8 ps, in both databases. The 3% budget
leaves 927 instances for later rounds, far short of the 7,597 endpoints
that fail. ``signoff run signoff/cluster_eco.toml --only
slack,clocks,electrical,ir -j 2`` on this database reads setup -394.2 ps at
SS on 7,683 endpoints, -180.9 ps at TT and -62.0 ps at FF, hold -8.0 ps on
27 endpoints, 2,152 pins over the transition limit at SS, IR drops of
17.9% on VDD and 13.5% on VSS, port registers up to 79.7 ps from the mean
at SS against 47.6 ps at the new period (58 of 5,481 over), and the base's
clock slew of 137.3 ps at TT on 192 pins. No whole ``signoff run`` of that
configuration was made.
