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

Sign-off checks
===============

``signoff run signoff/cluster.toml --only slack,clocks,electrical,ir -j 7``
read the final database of this run with the configuration of commit
``f4da86b``. It took 87 minutes, most of it in the clock check's audit of
the functional mode at SS. Its lines, without the pending rows' text::

    OPEN  slack        31 of 36 items passed, 1772 s
            fail setup/func/SS: -0.35882 ns (at least 0), u_way0/dout_beat[337] to u_controller/mrsp_data[238]_reg/D; 6124 of 32181 endpoints miss, by 711.9 ns in all
            fail setup/func/TT: -0.14178 ns (at least 0), u_way0/dout_beat[337] to u_controller/mrsp_data[238]_reg/D; 313 of 32181 endpoints miss, by 6.374 ns in all
            fail setup/func/FF: -0.020655 ns (at least 0), u_way0/dout_beat[337] to u_controller/mrsp_data[238]_reg/D; 1 of 32181 endpoints miss, by 0.02065 ns in all
            fail hold/func/FF: -0.008047 ns (at least 0), cluster_id[5] to memif_cluster_id[5]_reg/D; 27 of 32181 endpoints miss, by 0.0701 ns in all
            fail hold/shift/FF: -0.008047 ns (at least 0), cluster_id[5] to memif_cluster_id[5]_reg/D; 27 of 46585 endpoints miss, by 0.0701 ns in all
    OPEN  clocks       12 of 16 items passed, 4968 s
            fail port_skew/func/SS/clk: 0.079707 ns (at most 0.05), u_controller/u_tracker.tag_q[143]_reg/CLK at 0.8763, mean 0.956; 46 of 5481 port registers over
            fail slew/func/TT: 137.25 ps (at most 60), u_spine/east_stage[62]_reg/CLK; 192 of 14353 pins over
    OPEN  ir           0 of 2 items passed, 5182 s
            fail drop/VDD: 17.518 % (at most 2.5), 123 mV at u_way5 (630.18, 70.065)
            fail drop/VSS: 13.146 % (at most 2.5), 92 mV at u_way3 (392.148, 70.072)
    OPEN  electrical   1 of 13 items passed, 1772 s
            fail slew/func/SS: 2174 pins over; worst u_regs/corrected_events[3]_reg/SE 0.6581 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst u_controller/_47777_/Y 27.63 fF (at most 23.04)

================================ ================== ==================
Check                            route-2            route-4
================================ ================== ==================
Setup, func, SS                  -298.0 ps (6,325)  -358.8 ps (6,124)
Hold, FF                         -85.1 ps (2,183)   -8.0 ps (27)
Port registers from the mean, SS 78.2 ps (492)      79.7 ps (46)
Clock slew, TT                   139.4 ps (26)      137.3 ps (192)
Pins over 320 ps, SS             3,600              2,174
IR drop, VDD and VSS             23.9% and 12.4%    17.5% and 13.1%
================================ ================== ==================

Hold went from a class of its own to 27 input-port endpoints 8.0 ps short.
Far fewer port registers stand off the mean, since the taps now agree, but
the worst is a controller register that its own tree puts 80 ps early.
More clock pins exceed the clock slew limit at TT, the worst at the clock
pin of the spine stage register ``east_stage[62]_reg``, and the cause was
not traced. The VDD drop fell by a
quarter, and both nets' worst points now lie in the ways rather than on the
spine's edge rails, which the smaller halo gave their via stacks. The same
checks on the ECO round's database are in its record.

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

Setup misses by 346.0 ps in the flow and 358.8 ps at sign-off, so the top
is not signed off. No whole ``signoff run`` was made on this database. The worst paths
were not traced beyond the named paths in this record. The balance
estimated each swap from the liberty ratio of a ``BUFx2`` and corrected it
by timing again, and level 1 stopped 6.1 ps from the mean because no
remaining level fitted. The balance ran at SS only, and the taps' spread at
FF was not read.
