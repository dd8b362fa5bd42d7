=============================
Cluster top, whole sign-off
=============================

``signoff run signoff/cluster.toml -j 10 --record`` ran every check on the
final database, netlist and GDS of run route-2 (commit 5498d4f, whose RTL
is that of 63d3203, and the flow of commit f137018), with the configuration
of commit 16d8281. It is the top's first whole run with a verdict. The
bank's own whole run, which the top's levels check needs, had passed before
it (record "Bank sign-off, second pass", repeated on the current bank
build).

The run took 4 hours on 10 cores. The DRC ended 2.5 hours in and the
routing check last, and the run ended::

    SIGNOFF FAIL cluster (not signed off): 20 passed; failed: macros, ir, drc, slack, clocks, electrical; open: mutants, size, crossings; not applicable: frozen, antenna, rebuilt, faults, record

Results
=======

=========== ======== ==================================================================
Check       Verdict  Figure or reason
=========== ======== ==================================================================
lock        pass     2 of 2
design      pass     14 of 14
structure   pass     7 of 7, with the 17 constant outputs and 44 unread inputs listed
equiv       pass     6 of 6, with scan_en at 0
bench       pass     16 of 16
gatesim     pass     24 of 24, synthesis and final netlists from three random starts and all ones
coverage    pass     3 of 3, 99.31% of lines and 98.78% of branches
rtl         pass     6 of 6, with scan_en at 0
lvs         pass     7 of 7, the GDS's metal and vias traced to the cells' pins
placement   pass     4 of 4
power       pass     4 of 4, each way counted with the 78.38 mW of its own run
grid        pass     7 of 7
parasitics  pass     3 of 3
corners     pass     11 of 11
exceptions  pass     3 of 3
constrained pass     19 of 19
sdc         pass     23 of 23
macros      fail     7 of 8; the abstract's item passes, and its pending row has nothing under it
size        open     52,725 cells of the top's own, buffers and ties aside (at most 51,000)
mutants     open     25 of 30 caught (85% needed)
crossings   open     1,027 crossings in each mode, none listed in this configuration
electrical  fail     3,600 pins over the 320 ps transition limit at SS, 1 over its capacitance limit
slack       fail     setup -298.0 ps (func, SS) and -87.5 ps (TT), hold -90.0 ps (SS) and -85.1 ps (FF)
clocks      fail     port skew 78.2 ps at SS (at most 50), clock slew 139.4 ps at TT (at most 60)
drc         fail     688 M6.W.2 and 70 V7.M7.EN.1 markers in 687 of the die's 3,434 windows
ir          fail     static drop 23.9% on VDD and 12.4% on VSS (at most 2.5%)
routing     pass     6 of 6, no router marker, open, short or wire outside the die
levels      pass     1 of 1, the bank's whole run on this GDS and RTL
goals       pass     3 of 3
record      n/a      23 figures written to ``runs/signoff.csv``
=========== ======== ==================================================================

Timing
======

The slack check reads the same miss as the flow's final stage and flat
timing: 6,325 of 32,181 endpoints miss setup in the functional mode at SS,
by 728.7 ns in all, and the worst path runs from a level-1 way's
``dout_dir`` to the response data register in the controller. The way's own
clock-to-output arc takes 531.9 ps, and the spine's decode, merge and the
two repeaters of the wire to the controller column take the rest::

     3   17.8358    0.1191    0.5319    1.1648 ^ u_way2/dout_dir (llc_bank)
     ...
     2   47.1652    0.0634    0.0416    1.6144 v u_spine/_13653_/Y (BUFx4_ASAP7_75t_SL)
     3   26.7029    0.0427    0.2240    1.8383 v wire5982/Y (BUFx16f_ASAP7_75t_SL)
     2   39.4408    0.0257    0.1032    1.9416 v u_controller/wire5981/Y (BUFx16f_ASAP7_75t_SL)
     1    0.6259    0.0249    0.1378    2.0794 v u_controller/_41134_/Y (AO32x1_ASAP7_75t_SL)
                                        2.1046   data arrival time
                                       -0.2980   slack (VIOLATED)

Hold misses 1,078 endpoints at SS and 2,183 at FF in the functional mode,
the worst from ``scan_in[89]`` to a controller register, as the route-2
record describes. The link's outputs miss output hold by up to 12.4 ps at
FF on 160 of 1,294 ports. Port skew at the port registers reaches 78.2 ps
at SS, on 492 of 5,481 registers, the worst being the eastbound link's
output stage, whose clock arrives 78 ps before the mean. The clock slew
misses are 26 pins, the worst the clock pin of
``u_spine/bank_way_en[1]_reg``.

DRC
===

The deck ran on 687 of the die's 3,434 windows, as the check samples a
large die, and found two rules that stock blocks do not break. Both sit on
the top's power grid, at the via stacks from the M8 straps down to the M5
straps:

- M6.W.2 (M6 at most 640 nm wide across its direction) at every sampled
  M8 strap. The M8 straps are 1.6 um wide, and the stack's M6 pads take
  that width.
- V7.M7.EN.1 (V7 enclosed by M7 on two opposite sides) on a subset of the
  same stacks.

The markers' y positions repeat at the M8 pitch of 35 um, for example at
15.6 and 18.0 um, 50.3 and 52.7 um, and so on up the die. On the floorplan
database the stacks' M6 pads measure 0.054 x 1.514 um and 0.046 x
1.536 um. The grid was built again there in a scratch session with the
stacks from M5 to M8 limited to a number of cut rows:

=============== ================== ==================== ========
Rows of cuts    M6 pads (um)       M7 pads (um)         Stacks
=============== ================== ==================== ========
no limit        0.054 x 1.514      0.032 x 1.592        2,044
6               0.054 x 0.422      0.032 x 0.422        2,056
2               0.054 x 0.110      0.032 x 0.110        2,056
=============== ================== ==================== ========

The power grid script now limits those stacks to six rows, which keeps the
M6 pads within 640 nm. It changes the floorplan stage, so it takes effect
with the top's next run, and no DRC has been run on it yet. The V7
enclosure markers are not addressed by it.

IR drop
=======

The drop check fed each supply at the 260 micro-bump sites of
``signoff/cluster.power.toml`` and counted each way with the 78.38 mW of
its own run. The worst VDD point is a repeater in the spine beside way 1::

    fail drop/VDD: 23.921 % (at most 2.5), 167 mV at u_controller/wire6082 (149.958, 140.67)
    fail drop/VSS: 12.436 % (at most 2.5), 87 mV at u_way3 (392.148, 70.072)

In the check's voltage file each way is one node on M1 at its centre, and
the ways read 15.3% (north row) to 17.0% (south row) of drop on VDD. The
top's cells away from the ways read 1% to 8%. The worst VDD point, at
y 140.67 um, is the top's M1 rail at the spine's edge nearest the centre
of way 1 (x 154.1 um), as if the way's whole current entered the top there.
A count of the top's supply vias inside way 1 found 208 via stacks from
M8 to the way's M5 straps on VDD and 212 on VSS, so the grid does reach
every strap. Whether the check's model of a hardened block or the grid
causes the drop was not settled, and the row in ``signoff/pending`` gives
these figures without a cause.

Crossings
=========

This run's configuration had no [[crossing]] entries. The entries were
written from the check's drafts and the register port's design, and
``signoff run --only crossings`` with them on the same database passed 10
of 11 items, the last being the pending row, which is now removed::

    FAIL  crossings    10 of 11 items passed, 434 s
            fail pending/*: nothing fails under the pending row cluster:crossings: remove the row
            note: listed with a reason, and not verified: other/cfg_addr, static/u_way*.dout_beat[48]

The register port's held address, write data and write enable are taken
on their reason (scheme ``other``): the check's ``qualified`` scheme wants
a synchronizer out of the data's own domain, and the port's request is
registered on ``cfg_clk`` before its synchronizer, so the first draft with
``qualified`` failed on 238 crossings. Bit 48 of a way's beat is the raw
flag, which the way ties low, so its view has no arc and the check took
it as an asynchronous source.

What failed or was not checked
==============================

The run's configuration named the way abstract that the top was laid out
with, and the macros check passed that item, so it failed only on the
pending row of the abstract, which is now removed. The DRC sampled a fifth
of the die, and the other windows were not read. The cause of the IR drop
was not settled. The timing, electrical, clock, IR-drop and DRC misses
stay in ``signoff/pending`` with these figures. The picture of the routed
top is in the record "Cluster top, first detailed route", since the run
read that database unchanged.

.. image:: img/cluster_route2_final.png
