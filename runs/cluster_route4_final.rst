=====================================================
Cluster top, detailed route and clock balance
=====================================================

Run route-4 continued from its global route (record "Cluster top, hold at
the pins and the clock at global route") to detailed route, the final
stage and GDS on commit ``f4da86b`` with ``THREADS=8`` on 8 cores
(``make build/cluster/final.gds``). The routing stages are those of
commit ``8dd767b``. The final stage is new: after the threshold-voltage
ECO of the failing paths, it balances the clock taps on the extracted
wires by the threshold voltage of each tap's own clock cells.

Stage times
===========

=============== =========== ========
Detailed route  Final       GDS
=============== =========== ========
4,716 s         821 s       49 s
=============== =========== ========

The detailed route ended without a violation after its passes, and
``check_antennas`` found no net or pin violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Detailed route violations: 0

Wire length by layer after the detailed route:

====== ============ ==========
Layer  Length (um)  Share
====== ============ ==========
M2     589,293      17%
M3     593,437      18%
M4     551,573      16%
M5     280,366      8%
M6     1,134,545    34%
M7     137,204      4%
====== ============ ==========

The clock balance
=================

At global route the taps spread over 85 ps, and the record of that stage
found that a balance before the detailed route does not hold, since any
new route of the clock moves the taps again. Cells added to a routed tree
need a new route too. The final stage therefore moves each tap toward the
registers' mean at SS by the threshold voltage of its own delay and tree
cells. A Vt twin has its cell's footprint and pins, so no cell moves and no
wire changes. RVT slows a ``BUFx2`` by about a quarter at SS and SLVT
speeds it by about a sixth. The step swaps whole levels of a tap's cells,
nearest first, and stops within 4 ps or when no level fits. The ways'
buffers and their delay cells stay as they are, since the bank's insertion
delay is set against them. ``flow/cluster/clock_balance.tcl`` holds the
step, and ``reports/clock_balance.rpt`` its lines::

    Balance round 0: register mean 953.3 ps at ss, setup -363.1 ps, hold -12.6 ps
    Balance round 1: register mean 955.7 ps at ss, setup -346.0 ps, hold -8.0 ps
    Balance round 3: register mean 956.0 ps at ss, setup -346.0 ps, hold -7.8 ps
    Clock balance: 97 clock cells swapped

============ ============== =============
Tap          Before (ps)    After (ps)
============ ============== =============
controller   955.5          955.5
memif        933.4          956.7
level0       985.6          954.0
level1       1,034.5        962.1
level2       1,017.5        953.2
level3       1,000.1        953.0
Spread       101.1          9.1
============ ============== =============

The level taps came out 32 to 81 ps late on the extracted wires, and the
step took them back with SLVT delay cells while it slowed ``memif`` with
RVT ones. The setup slack gained 17.1 ps and the hold slack 4.8 ps. The
data-path ECO before it swapped 1,910 cells to SLVT, of which the 86 in the
clock network went back to LVT, so the stage applied 1,824 data-path swaps
and the 97 of the balance.

Results
=======

The final stage's figures against those of run route-2, the top's only
other final database:

================================ ============== ==============
Figure                           route-2        route-4
================================ ============== ==============
Setup WNS, SS                    -284.9 ps      -346.0 ps
Setup TNS, SS                    -673,635 ps    -668,461 ps
Hold WNS                         -91.6 ps       -7.8 ps
Pins above 320 ps transition     3,640          2,186
Pins above capacitance limit     not read       1
Vt swaps in the final stage      2,008          1,921
Cell area                        15,679.8 um2   16,413.3 um2
Detailed route violations        0              0
================================ ============== ==============

================ ============ ============
Named path       route-2 (ps) route-4 (ps)
================ ============ ============
west_chain_near  -251.1       -294.1
east_chain_far   -249.2       -207.5
east_chain_near  -94.9        -79.5
status_far       -124.0       -129.4
status_grant     -95.3        -68.1
issue_loop       -62.1        -122.7
link_eastbound   -68.2        -78.6
link_westbound   +108.7       -42.8
================ ============ ============

Hold is nearly met, the result of the pin mending at the clock stage, and
the transition misses fell by 40%. Setup is 61 ps worse than in route-2.
The controller's issue loop lost 61 ps against route-2, and the
westbound link, which met by 270.7 ps at global route, misses by 42.8 ps
after extraction, as the eastbound link did in route-2. The worst
transitions are at the scan enable pins of the registers in ``u_regs`` (up
to 719 ps). The scan enable net that feeds them was not traced.

.. image:: img/cluster_route4_final.png

The picture shows the routed top after the final stage, with the ways'
abstracts in the two rows and the spine between them.

Flat timing and scan
====================

``make flat-timing`` read the final netlists and parasitics of route-4 and
bank-15, and the same script with the ECO settings read those of the ECO
round (record "Cluster top timing ECO to 1.05 GHz, round 1 on run
route-4") at 952 ps, each on 2 cores::

    func   slow  setup    -349.7 ps  tns    -775597.9 ps  hold       8.6 ps  fail ( negative setup slack;)
    shift  slow  setup     113.4 ps  tns          0.0 ps  hold       8.6 ps  pass
    func   fast  setup     -15.2 ps  tns        -15.2 ps  hold      -8.8 ps  fail ( negative setup slack; negative hold slack;)
    shift  fast  setup     352.8 ps  tns          0.0 ps  hold      -8.0 ps  fail ( negative hold slack;)

======== ====== ================== ==================
Mode     Corner Base, 1,000 ps     ECO, 952 ps
======== ====== ================== ==================
func     SS     -349.7 / +8.6      -397.9 / +8.6
func     FF     -15.2 / -8.8       -63.4 / -8.8
shift    SS     +113.4 / +8.6      +113.4 / +8.6
shift    FF     +352.8 / -8.0      +352.8 / -8.0
======== ====== ================== ==================

The table gives setup and hold slack in ps. Flat timing reads 3.7 ps more
setup miss and 1.0 ps more hold miss than the final stage, which times the
ways by their views. ``make scan`` shifted all 106 chains of the final
netlists of both revisions without a mismatch::

    106 passed, 0 failed

DRC
===

``signoff run signoff/cluster.toml --only drc -j 7`` read the final GDS of
this run with the configuration of commit ``f4da86b``. The run took 4,218 s
on 7 cores. Its deck found no marker in any judged rule, where run route-2
had 688 M6.W.2 and 70 V7.M7.EN.1 markers at the via stacks from the M8
straps to the M5 straps. The six-row limit of those stacks, which route-3
brought in and route-4 carries, has therefore cleared both rules::

    FAIL  drc          3 of 4 items passed, 4218 s
            fail pending/*: nothing fails under the pending row cluster:drc: remove the row
            note: the deck ran on 687 of the die's 3434 windows; --seed draws others
            note: 229594 markers lie in 19 rules that stock blocks break too, and are not judged

The one failed item was the pending row that had nothing left under it, and
the row is removed. The check reads a draw of 687 of the die's 3,434
windows, the same share as in route-2, and the other windows were not read.

What failed or was not checked
==============================

Setup misses by 346.0 ps, so the top is not signed off. The worst paths
were not traced beyond the named paths in this record. The balance
estimated each swap from the liberty ratio of a ``BUFx2`` and corrected it
by timing again, and level 1 stopped 6.1 ps from the mean because no
remaining level fitted. The balance ran at SS only, and the taps' spread at
FF was not read.
