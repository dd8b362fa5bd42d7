===========================================
Bank rebuild, sign-off and ECO from scratch
===========================================

The build folder was empty at the start of this run, so the bank was built
again from the committed files. Run bank-15 is ``make bank`` on commit
``b821d0d``, whose bank flow, RTL and constraints are those of run bank-14.
It used 4 threads on 4 cores, as every bank stage pins them.

The rebuild
===========

The stages took these times, in seconds:

========== ======= ========== ======= ====== ========= ====== =====
Synthesis  Floor-  Scan       Place   Tree   Route     Final  Views
           plan
========== ======= ========== ======= ====== ========= ====== =====
16         45      11         136     79     4,608     114    78
========== ======= ========== ======= ====== ========= ====== =====

The final stage's report gives the same figures as run bank-14::

    final        wns     12.1 ps  tns        0.0 ps  hold     0.9 ps  instances 316690  cell area  4047.3 um2  utilization  56.0%

Sign-off
========

The whole ``signoff run signoff/bank.toml`` on run bank-15 (run
bank-signoff-4) ends::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It reads +12.7 ps of setup and +1.5 ps of hold, 78.38 mW and 3,997.1 um2
of cells, the figures of run bank-signoff-3, and its ``record`` check now
passes all 24 items against ``runs/signoff.csv``. The run took 41 minutes
with ``-j 4``.

Timing ECO to 1.05 GHz
======================

``make bank-eco`` repeated round 1 on the rebuilt database (run bank-eco-2)
in 268 s on 3 threads. It swapped the same 10 cells to SLVT
(``reports/eco_changes.txt``) and timed the round as run bank-eco-1 did::

    base       func  ss wns    -7.1 ps  tns     -23.0 ps  hold    0.9 ps  failing endpoints     6
    eco        func  ss wns     5.3 ps  tns       0.0 ps  hold    0.9 ps  failing endpoints     0

Sign-off of the ECO revision
============================

The first whole ``signoff run signoff/bank_eco.toml`` on run bank-eco-2
passed 27 checks and failed three::

    fail period/clk: the workload test=workload runs clk at 1 ns, and the mode func signs it off at 0.952 ns; pass the bench that period in power.workload
    error run: runs/signoff.csv has no row for bank_eco: run once with --record, and commit it

The power workload ran the bench at the base period, so power failed and
IR drop, which needs that power, could not run. Both ECO configurations
now pass the bench ``+period_ns=0.952`` in ``power.workload``. The bench
reads the first ``period_ns`` on its command line, ahead of the base period
that sign-off adds. A run of ``--only power,ir`` then passed with
80.27 mW, and the whole run with ``--record`` (run bank-eco-signoff-1)
ends::

    SIGNOFF PASS bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It signs the bank off at 0.952 ns with +5.3 ps of setup and +1.5 ps of
hold, and its figures are the ``bank_eco`` rows of ``runs/signoff.csv``.

The project's own checks of the ECO revision pass as well.
``scripts/eco_touched build/bank/final.odb build/bank_eco/final.odb``
counts what the round changed::

    touched        10 of 26636 instances, 0.04% against 3.0%
    SLVT           22 of 26624 cells, 0.08% against 25.0%
    eco_touched: PASS

The scan shift simulation passes all ten chains on the base netlist
(``tests/scan/run bank``) and on the ECO netlist
(``SCAN_BUILD=build/scan-sim/bank_eco BANK_NETLIST=build/bank_eco/final.v
tests/scan/run bank``), with ``10 passed, 0 failed`` each.

Hand-off views
==============

``make handoff-base-bank`` and ``make handoff-eco-bank`` wrote the eleven
files of each revision with their manifests: GDS, netlist, abstract, one
Liberty view per corner, each written in a session of its own, SPEF per
corner and the constraints of both modes.

Repeat on a new machine
=======================

Run bank-16 built the bank again with ``make bank THREADS=4`` from an empty
build folder on a new machine of the same kind, with the flow of
``bank-15``. Its final stage reports the figures of bank-15 to the last
digit::

    final        wns     12.1 ps  tns        0.0 ps  hold     0.9 ps  instances 316690  cell area  4047.3 um2  utilization  56.0%

The stages took 11 s for synthesis, 35 s for the floorplan, 9 s for scan,
94 s for placement, 57 s for the tree, 2,088 s for the route and 96 s for
the final stage.

The whole ``signoff run signoff/bank.toml -j 3`` on bank-16 (run
bank-signoff-5) passes again, with +12.7 ps of setup, +1.5 ps of hold and
78.38 mW::

    SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make bank-eco THREADS=3`` then repeated round 1 (run bank-eco-3) with
the same 10 swaps, and ``signoff run signoff/bank_eco.toml -j 3`` (run
bank-eco-signoff-2) signs the revision off at 0.952 ns with +5.3 ps of
setup, +1.5 ps of hold and 80.27 mW::

    base       func  ss wns    -7.1 ps  tns     -23.0 ps  hold    0.9 ps  failing endpoints     6
    eco        func  ss wns     5.3 ps  tns       0.0 ps  hold    0.9 ps  failing endpoints     0
    SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs check their figures against ``runs/signoff.csv`` and pass all 24
items of the ``record`` check. The scan simulations and the hand-off views
were not run again on these builds.
