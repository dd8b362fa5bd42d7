=================
Integration notes
=================

The cluster is one 256 KB slice of the processor's last-level cache, and the
chip carries 128 copies of it. Each copy sits in a mesh row, takes requests
from the mesh at its west edge, sends misses and write-backs to the far memory
controller at its east edge, and passes the mesh row's link through from one
edge to the other. This page tells you what the chip must give the cluster,
what it must not do to it, which views you receive and what each revision
has measured. The interface document specifies every port and register, and
the floorplan document gives the pin sides.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 44 24 12

   * - Clock
     - Source
     - Functional period
     - Shift period
   * - ``clk``
     - DDR5-8000 data clock divided by four, delivered already divided
     - 1.000 ns, and 0.952 ns in the ECO revision
     - 10 ns
   * - ``cfg_clk``
     - clock of the register bus
     - 10 ns
     - 10 ns

``cfg_clk`` is asynchronous to ``clk``, and the cluster synchronizes every
signal that crosses between them. ``cfg_clk`` may stop while ``clk`` runs. An
access whose request was registered before it stopped is still performed, and
its acknowledge and any later access wait until ``cfg_clk`` runs again.
``cfg_clk`` need not run during ``cfg_rst_n``. While ``cfg_rst_n`` is low, and
after it until two ``cfg_clk`` edges have passed, no request reaches the
``clk`` side, so a power-up with ``cfg_clk`` stopped performs no access until
a ``cfg_clk`` edge registers a request. Every port of the cluster is timed against
the clock that it belongs to as it arrives at the cluster's pin, so give the
cluster ``clk`` itself and not the data clock that it is divided from. The
link ports of neighbouring clusters meet in one cycle, so deliver ``clk`` to
every cluster of a mesh row with matched latency.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 60

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - The controller, the memory interface, the banks and the configuration
       registers return to their reset values, and every cache line is
       invalidated.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - Only the register port's handshake is reset, also with ``cfg_clk``
       stopped. The configuration keeps its values.

Both resets are asynchronous and active low, and each has its own
synchronizer inside the cluster. When ``rst_n`` falls, every ``valid`` and
``ready`` output of the cluster falls at once, so no transfer completes at
that edge. The banks take the reset synchronously two cycles later, so keep
``clk`` running and hold ``rst_n`` low for at least four ``clk`` cycles.

After ``rst_n`` rises, the cluster writes every tag entry invalid, which takes
512 cycles. ``mreq_ready`` and ``fill_ready`` stay low until it has finished,
and the first request is accepted in the first cycle in which ``mreq_ready``
is high. No register access is performed until then either. Only the
acknowledge of an access performed before ``rst_n`` fell can rise in this
time, and it falls after ``cfg_req`` as usual.

A reset of ``clk`` invalidates every line without writing back the dirty
ones. With adaptation off, software can write back ways 2 to 7 by setting the
way count to 2 through ``CTRL``, but ways 0 and 1 are never drained, so a
reset of ``clk`` alone loses their dirty lines.

Channels at a reset of ``clk``
------------------------------

A reset of ``clk`` is also the reset of the mesh and memory channels, and
their peers must reset with it.

* The mesh drops any transfer that was only partly sent: a write of which
  only beat 0 was accepted, or a response of which only beat 0 was taken.
  Requests that were in flight get no response.
* The memory side drops a write-back of which only beat 0 arrived, discards
  every read requested before the reset and never returns its fill
  afterwards. The cluster reuses the memory tags after a reset, so an old
  fill would otherwise be taken as the answer to a new miss.

A fill whose tag has no read waiting is accepted, dropped and counted in
``FILL_DROPPED``. A non-zero count after a reset shows that the memory side
did not discard its reads.

The link keeps forwarding through a reset of either domain, because its
stages have no reset.

Straps
======

``cluster_id[6:0]`` gives the cluster's number, which is also the line
address bits [6:0] (byte address bits [12:6]) that the mesh uses to route a
request to this cluster. The cluster puts these bits into every memory
request and write-back address, and shows them in the ``ID`` register. It
does not check the cluster bits of a request. Tie the strap to a constant at
the chip level, and never change it while the cluster runs.

Link pass-through
=================

``link_eb_out`` is ``link_eb_in`` delayed by exactly two ``clk`` cycles, and
``link_wb_out`` is ``link_wb_in`` delayed by exactly two cycles. The stages
have no reset and forward whatever the mesh drives, also while the cluster is
in reset. They are scan flip-flops, so while ``scan_en`` is high they carry
scan data and the mesh row cannot use the link.

The input and output budgets of 50% add up to a full period between two
abutted clusters. The wire between them and the ``clk`` skew between them
must therefore fit in the setup uncertainty. The link pins on the east edge
stand at the same heights and on the same tracks as their partners on the
west edge, so that abutted clusters connect without a jog.

Register port
=============

The register port runs on ``cfg_clk`` with a four-phase handshake. The
cluster performs each access in the ``clk`` domain.

==== ========== ============================================================
Step Side       Action
==== ========== ============================================================
1    requester  sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` no later than
                the ``cfg_clk`` edge at which it raises ``cfg_req``, and holds
                all four until ``cfg_ack`` rises
2    cluster    performs the access and raises ``cfg_ack``, with
                ``cfg_rdata`` valid for a read while ``cfg_ack`` is high
3    requester  drops ``cfg_req``
4    cluster    drops ``cfg_ack``, after which a new request may start
==== ========== ============================================================

The cluster captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at the
``cfg_clk`` edge that registers ``cfg_req`` and performs the access from that
copy, so a write cut by ``cfg_rst_n`` either takes effect with its own data or
has none. They are timed as ``cfg_clk`` inputs with the register port's
budget. After its own reset the requester waits for ``cfg_ack`` to be low
before it starts a request, since the acknowledge of an access that its
reset cut off may still be high. No access is performed while the ``clk``
domain is in reset or clearing its tags. A reset of ``clk`` alone does not
end a handshake, so an access performed before it is acknowledged once, in
steps 2 and 4, and is not performed again.

Port budgets
============

A budget is the share of the clock period that the chip takes outside the
cluster, as an input delay for an input and an output delay for an output.
It counts from the mean clock arrival at the cluster's registers, and keeps
its percentage at 1.05 GHz.

============================ ======================= ====== ========== ==========
Interface                    Ports                   Budget At 1.0 GHz At 1.05 GHz
============================ ======================= ====== ========== ==========
mesh request and response    ``mreq_*``, ``mrsp_*``  40%    0.400 ns   0.381 ns
memory fill and eviction     ``fill_*``, ``evict_*`` 55%    0.550 ns   0.524 ns
mesh link                    ``link_*``              50%    0.500 ns   0.476 ns
register port                ``cfg_*``               45%    4.5 ns     4.5 ns
strap, scan, test            all other ports         40%    0.400 ns   0.381 ns
============================ ======================= ====== ========== ==========

In ``shift`` every port keeps its share of the period, which is then 10 ns,
so ``fill_valid`` has 5.5 ns in the base revision's ``shift`` constraints.
The resets are bounded as asynchronous inputs, with at most 1.0 ns from the
pin to the synchronizer. The budgets assume that every input is driven by a
``BUFx4_ASAP7_75t_R`` and that every output drives 5 fF. If a chip wire
exceeds that load, buffer it at the cluster's pin.

Hand-off views
==============

The cluster ships in two revisions. Both have the same RTL, pins,
floorplan, macros and clock tree, and differ only in the cells that the
timing ECO rounds resize, swap to another threshold voltage, add or move.
Those rounds touch at most 3% of each level's instances, and the record of
each round gives its WNS, TNS and count of touched instances.

======== =========== ===================================== ======================
Revision ``clk``     Built from                            Folder
======== =========== ===================================== ======================
base     1.000 ns    the routed bank and cluster           ``build/handoff/base``
eco      0.952 ns    the bank and cluster after their ECO  ``build/handoff/eco``
======== =========== ===================================== ======================

A revision's folder holds ``llc_bank`` for the way and ``llc_cluster`` for
the top. Each of them holds the views below, named after its module.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Read by
     - Contents
   * - ``NAME.gds``
     - chip assembly
     - layout, with the ways' layout in every way of the cluster
   * - ``NAME.lef``
     - chip floorplan and routing
     - abstract with signal pins, supply pins and obstructions
   * - ``NAME.v``
     - chip netlist, LVS, simulation and flat timing
     - gate-level Verilog without physical-only cells
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - chip timing
     - timing model at one corner, with the clock tree's delay
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - flat timing
     - parasitics of the level's own wires
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - chip timing and ECO
     - constraints of one mode at the revision's period
   * - ``MANIFEST``
     - everyone
     - the sha256 of every other file in the folder

The chip places the cluster only, so for assembly, floorplan and timing at
the chip level you read the ``llc_cluster`` folder. The ``llc_bank`` folder
is for timing or verifying the cluster by its parts. Flat timing reads the
bank's netlist in every way with the bank's parasitics under each way's
instance name, and a run at the cluster level times the ways by the bank's
Liberty.

Building the views
------------------

Build the levels first, then run ``make handoff`` from the repository's
root. It reads each revision's bank and cluster folders, which you can name
on the command line.

======================== ===================== =====================================
Variable                 Default               Holds
======================== ===================== =====================================
``HANDOFF_BASE_BANK``    ``build/bank``        the base revision's routed bank
``HANDOFF_BASE_CLUSTER`` ``build/cluster``     the base revision's routed cluster
``HANDOFF_ECO_BANK``     ``build/bank_eco``    the bank after its ECO rounds
``HANDOFF_ECO_CLUSTER``  ``build/cluster_eco`` the cluster after its ECO rounds
======================== ===================== =====================================

Every folder must hold ``final.odb``, ``final.v`` and one SPEF file for each
corner (``final_slow.spef``, ``final_typical.spef`` and
``final_fast.spef``). A bank folder also holds ``final.gds``, and a cluster
folder ``final.def``. Before it builds anything, ``make handoff`` checks the
inputs of both revisions, lists every file that is missing and fails. It
never skips a revision and never starts a level's flow. To build a part, use
``make handoff-base`` or ``make handoff-eco`` for one revision, or
``make handoff-base-bank`` and ``make handoff-base-cluster`` for one level
(likewise for ``eco``).

Each step writes its log and its time to the revision's ``logs`` folder.
Steps rerun only when the content of their inputs changes. When you copy a
level's folder, check it with ``sha256sum -c MANIFEST`` in that folder.

The base revision's views took these times on two cores, from the final
databases of runs bank-19 and route-13.

====================== ============== ====================
Step                   ``llc_bank``   ``llc_cluster``
====================== ============== ====================
Liberty, each corner   23 to 25 s     127 to 161 s
SDC, each mode         30 to 38 s     189 to 202 s
abstract               4 s            24 s
GDS                    copied         75 s
====================== ============== ====================

How each view is made
---------------------

The GDS of a bank is the one that the bank's flow streamed. The cluster's
GDS is streamed again from the cluster's DEF with that revision's bank
layout merged into all eight ways. The step fails unless the top places the
bank eight times, every way lies inside the die and the DEF reader found the
bank's abstract for every way. In run route-2, the base revision's cluster GDS had
the same cells, the same count of shapes on every layer of each cell and
the same cell boxes as the GDS of the cluster's own flow. That comparison
was not repeated for runs route-4, route-12 or route-13, and no layout XOR of the two was run. The SRAM macros (``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x34``) are empty cells in both, because
the kit's SRAMs have no layout. Your assembly must accept them as black
boxes.

The abstract is written from the level's routed database, with an
obstruction on every layer that the level uses. The netlist and the
parasitics are the files that the level's final stage wrote. ASAP7 has one
set of extraction rules, so the three SPEF files of a level hold the same
parasitics under each corner's name and differ only in the date in their
header.

Each Liberty view is written in an OpenROAD session of its own with only
that corner's libraries loaded. With several corners loaded, every view
gets the slow corner's clock-to-output, and the fast view would then hide
hold misses at the level above. The session reads the routed database and
its parasitics, propagates the built clock tree and reads the functional
constraints at the revision's period without their ``set_driving_cell``.
The model would otherwise count the driving cell into every arc, about 25
ps on ASAP7, and you drive these pins from your own cells. The cluster's
views time each way by the same revision's bank view of the same corner.

The constraints of each mode are written by the timer after it has read the
design, the slow and fast corners with their parasitics and the level's SDC
with ``MODE`` and ``CLK_PERIOD`` set. Every port delay therefore names its
reference pin, the register nearest the mean clock arrival at both corners,
and the clock is propagated. The written file holds the constraints but not
their comments, so take the reason for each exception from ``sdc/bank.sdc``
or ``sdc/cluster.sdc``, which the file's second line names. Both of the base
revision's cluster SDC files from run route-2 were read in OpenSTA against
the hand-off netlist of the cluster and the bank's slow view, and every
object that they name was found. That read was not repeated for runs
route-4, route-12 or route-13.

Corners and modes
-----------------

======= ======= ======== ============= ==========================
Corner  Library Supply   Temperature   Used for
======= ======= ======== ============= ==========================
slow    SS      0.63 V   100 C         setup, transitions
typical TT      0.70 V   25 C          power and static IR drop
fast    FF      0.77 V   0 C           hold
======= ======= ======== ============= ==========================

The kit's SRAMs have a typical view only (TT, 0.70 V, 25 C). Every corner
reads that view, and the constraints derate the macros by 10% early and
late where other cells get 5%. Every timing figure on a path through a
macro is therefore an estimate, and so is every arc of a Liberty view that
such a path sets.

====== ================ ================ ================ ===============
Mode   ``clk``          ``cfg_clk``      ``scan_en``      ``test_mode``
====== ================ ================ ================ ===============
func   revision period  10 ns            0                0
shift  10 ns            10 ns            free, timed      1
====== ================ ================ ================ ===============

The Liberty views hold the functional mode. Since ``scan_en`` and
``test_mode`` are held at 0 there, those two pins have no arcs. Time the
shift mode from the netlists, the parasitics and the ``shift`` constraints.
The other pins without arcs in the base cluster's views are the 61 header
and write-data bits that the cluster never reads or drives at a constant 0
(``mreq_hdr[79:54]``, ``mreq_hdr[6:0]``, ``fill_hdr[15:7]``,
``cfg_wdata[23]``, ``cfg_wdata[31]``, ``evict_hdr[63:48]`` and
``mrsp_hdr[15]``).

Each Liberty view carries the shortest and the longest delay of the routed
clock tree from each clock pin, as the timer found them in that view's
session. Balance the chip's ``clk`` to the cluster with the cluster's
figures, which the base views of runs bank-19 and route-13 give in ps as
follows. The ECO revision's views give the same figures, since its round
swaps no clock cell. Each range runs from the lowest to the highest of the view's
rising and falling, shortest and longest delays.

=============== ============ ============ ============
Clock           slow         typical      fast
=============== ============ ============ ============
cluster ``clk`` 805 to 1068  594 to 803   478 to 628
``cfg_clk``     101 to 124   78 to 91     65 to 74
bank ``clk``    272 to 369   199 to 273   158 to 224
=============== ============ ============ ============

The way's abstract
------------------

The bank is a block of 228.42 x 138.51 um. Its signal pins stand on M5 along
its south edge, which faces the spine, each 0.288 um deep. The cluster places
it eight times, with the south row mirrored about the x axis.

The abstract obstructs M1 to M5 from x 0.54 to 227.88 um and from y 0 to
138.37 um, which is the block less a strip of 0.54 um at its west and east
edges. A router that reads it may run wires in those strips, as the
cluster's global router once did. The cluster was therefore laid out with
an abstract of its own, which obstructs M1 to M4 over the whole block and M5
only in a band of 1.0 um at the pin edge, and its floorplan blocks the rest
of M5 over every way. Both abstracts have the same size and pins.

The bank's supply pins are its M5 straps, which run the height of the core
from y 1.06 to 137.98 um. The figures below are read from the base
revision's hand-off abstract.

==== ====== ======== ========= =================== ======
Net  Layer  Width    Pitch     First strap at x    Straps
==== ====== ======== ========= =================== ======
VDD  M5     0.12 um  4.32 um   3.72 um             52
VSS  M5     0.12 um  4.32 um   1.56 um             53
==== ====== ======== ========= =================== ======

The cluster joins every one of these straps from its M8 straps by via stacks
at most 40 um apart along the strap, as the floorplan document's power plan
derives. The bank's own IR-drop analysis feeds its straps over their whole
length, so if you place the bank anywhere else, join its straps as closely,
or the drop along them is not covered by either level's figure.

Timing at the cluster level holds the bank's ports to these budgets, as
shares of the ``clk`` period counted from the mean clock arrival at the
bank's registers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Ports
     - Direction
     - Budget
   * - ``cmd_search``, ``cmd_op``, ``din_beat``, ``rst_n``
     - in
     - 60%
   * - ``way_en``
     - in
     - 20%
   * - ``sts_status``
     - out
     - 70%
   * - ``dout_beat``, ``dout_dir``
     - out
     - 60%
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out``
     - in and out
     - 40%

The cluster's abstract and its bumps
------------------------------------

The cluster is a block of 1,006.72 x 335.61 um, three times as wide as it is
tall. It routes signals on M1 to M7 and carries its supply mesh on M8 and M9,
so its abstract obstructs M1 to M9 over the whole block apart from its pins.
Route nothing over the cluster. The floorplan document gives the side and
layer of every signal pin, and the link pins on the east edge stand on the
same tracks as their partners on the west edge.

The cluster's supply pins are its M9 straps, 20 for each net, each 1.6 um
wide and running the height of the block. The package's micro-bumps land on
pad-sized areas of these straps, 16 um square, at a pitch of 50 um for each
net.

==== ===== ======================== ============================== ===========================
Net  Sites Strap and bump columns   Bump rows                      Strap pitch
==== ===== ======================== ============================== ===========================
VDD  140   x = 38.58 + 50k um,      y = 12.5 + 50j um, j = 0 to 6  50 um
           k = 0 to 19
VSS  120   x = 13.58 + 50k um,      y = 37.5 + 50j um, j = 0 to 5  50 um
           k = 0 to 19
==== ===== ======================== ============================== ===========================

These are the sites at which the cluster's IR-drop check feeds each supply,
at eight points along 14 um of the strap under each pad. Land a bump on
every site. M9 is thin, so a bump that touches less of the strap than the
pad gives a larger drop than the check's figure.

The sites count from the cluster's own lower-left corner. Neither side of
the cluster is a multiple of 50 um, so a uniform bump grid over the chip
meets each copy at a different offset. Give each copy its own sites from
this table, moved with the copy.

Figures of each revision
========================

The table below gives the figures of run route-13 for the base revision and
of its ECO round cluster-eco-4 for the ECO revision, with the bank's runs
bank-19 and bank-eco-5 in every way. Both revisions' hand-off views come
from these databases.

Every check of the base revision's bank passes at 1.0 GHz. The ECO
revision's bank meets 1.05 GHz without a swap, so its layout is the base's,
and its sign-off stops in the ``frozen`` check, which cannot judge an
unchanged layout (pending row ``bank_eco:frozen``). Neither top is signed
off. Both miss setup, hold, transitions and the clock figures, and the IR
check reads a drop above the limit at the ways' centres.

The bank's figures come from the whole sign-off runs bank-signoff-8 on the
database of run bank-19 and bank-eco-signoff-4 on bank-eco-5. The top's come
from the whole sign-off runs of route-13 and cluster-eco-4 (records "Cluster
top, the register port's reset gate" and "Cluster top timing ECO to 1.05
GHz, round 1 on run route-13"), from ``make flat-timing`` on the final
netlists and parasitics of both levels, and from ``scripts/ir_spread``.
Slack is at the slow corner for setup and at the fast corner for hold unless
a corner is named. A figure marked "estimate" rests on the SRAMs'
typical-only Liberty, or at the top on a model of each way, as the notes
below the table say.

.. list-table::
   :header-rows: 1
   :widths: 24 14 30 18 14

   * - Figure
     - Limit
     - Base, 1.0 GHz
     - Run
     - ECO, 1.05 GHz
   * - Bank setup slack, both modes
     - 0 ps
     - +54.6 ps, estimate (1)
     - bank-signoff-8, bank-19
     - +7.6 ps at 0.952 ns, estimate (1)
   * - Bank hold slack, both modes
     - 0 ps
     - +3.0 ps, estimate (1)
     - bank-signoff-8, bank-19
     - +3.0 ps, estimate (1)
   * - Bank static IR drop
     - 0.5%
     - 0.31%, estimate (2)
     - bank-signoff-8, bank-19
     - 0.33%, estimate (2)
   * - Bank power, typical corner
     - none
     - 77.5 mW, estimate (2)
     - bank-signoff-8, bank-19
     - 79.4 mW at 0.952 ns, estimate (2)
   * - Bank DRC, LVS and routing
     - no marker beyond a stock block's
     - all pass, no router violation
     - bank-signoff-8, bank-19
     - all pass, no router violation
   * - Bank cells and SLVT
     - 44,000 cells, 25% SLVT
     - 26,782 cells, no SLVT, one RVT hold swap
     - bank-19
     - the base's cells, no swap
   * - Bank verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks
     - bank-signoff-8, bank-19
     - not signed off: 28 checks pass and ``frozen`` stops on a layout equal to
       the base's
   * - Top setup slack, func
     - 0 ps
     - -156.5 ps at sign-off (6,410 of 32,048 endpoints), -143.7 ps in the final
       stage, -176.8 ps flat, estimate (1, 3)
     - whole run, route-13
     - -191.8 ps at sign-off at 0.952 ns (7,857 endpoints) and -8.4 ps at TT on
       3 endpoints, -224.9 ps flat, estimate (1)
   * - Top hold slack
     - 0 ps
     - -3.8 ps at sign-off in both modes (4 endpoints), -3.7 ps flat, estimate
       (1, 3)
     - whole run, route-13
     - -3.6 ps at sign-off (4 endpoints), -3.6 ps flat, estimate (1)
   * - Top transitions and capacitance
     - 320 ps, Liberty's limits
     - 225 pins over the transition limit at SS, the worst 580 ps, and none over
       its capacitance limit
     - whole run, route-13
     - the base's 225 pins, since the round keeps every wire and buffer
   * - Top port registers from the mean clock arrival, clock slew
     - 50 ps, 60 ps at TT
     - 77.1 ps at SS and 57.6 ps at TT (46 and 35 of 5,480 port registers over),
       and a clock slew of 124.0 ps at TT on 38 of 14,406 pins
     - whole run, route-13
     - 77.1 ps at SS against 47.6 ps at 0.952 ns (46 over), and the base's clock
       slew
   * - Top static IR drop
     - 2.5%
     - 6.29% on VDD and 6.12% on VSS in the check, at way centres; 1.87%
       at the ways with each way's current along its straps, estimate (2, 3)
     - whole run and ``scripts/ir_spread``, route-13
     - 6.44% on VDD and 6.27% on VSS in the check, at way centres; 1.89% at the
       ways with each way's current along its straps, estimate (2, 3)
   * - Top power, typical corner
     - none
     - 657.0 mW, estimate (2)
     - whole run, route-13
     - 673.7 mW at 0.952 ns, estimate (2)
   * - Top DRC and LVS
     - no rule beyond a stock block's
     - both pass, DRC with no judged marker in the check's 687 of 3,434 windows
     - whole run, route-13
     - both pass
   * - Top routing
     - no overflow, no router violation
     - neither, and the routing check passes
     - route-13
     - no net routed again, and the routing check passes
   * - Top cells and SLVT
     - 25% SLVT
     - 104,225 cells, 2,900 SLVT (2.8%)
     - ``make figures``, route-13
     - 4,900 SLVT (4.70%)
   * - Top scan shift
     - every chain
     - all 106 chains shift on the final netlists
     - ``tests/scan/run cluster``, route-13
     - all 106 chains shift
   * - Top verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL: 23 checks pass, and setup, hold, transitions, clocks, IR drop and mutants miss; ``levels`` passes and failed only on a stale pending row, since removed
     - whole run, route-13
     - SIGNOFF FAIL: 24 checks pass, and setup, hold, transitions, clocks, IR
       drop and mutants miss
   * - Instances touched by the ECO rounds
     - 3% of each level's
     - none
     - bank-19, route-13
     - bank none (bank-eco-5), top 2,000 (1.92%, cluster-eco-4)

Notes on the estimates:

1. Every corner times the SRAMs by their typical view, derated by 10%. A
   worst slack taken over paths through the macros rests on that view.
2. The power and the IR drop count each SRAM at the analysis power that the
   floorplan document gives in its power plan, added to its Liberty's own
   power, and that plan calls those powers estimates.
3. The top times each way by the bank's Liberty view, and its IR-drop check
   draws each way's current at one node at the way's centre, which may be
   the cause of the top's drop.

Scan
====

================= ===== ========================================================
Port              Width Use
================= ===== ========================================================
``scan_en``       1     shift enable, 0 in functional use
``test_mode``     1     1 during scan test, opens every way's clock gate
``scan_in``       106   chain inputs, ignored in functional use
``scan_out``      106   chain outputs
================= ===== ========================================================

``scan_in[10w+9:10w]`` and ``scan_out[10w+9:10w]`` are the chains of way
``w``, ``scan_in[104:80]`` and ``scan_out[104:80]`` the top's ``clk`` chains,
and ``scan_in[105]`` and ``scan_out[105]`` the top's ``cfg_clk`` chain. A
chain stays in one clock domain and holds about 600 flip-flops at most. Shift
both clocks at 10 ns with ``test_mode`` at 1. The reset synchronizers are not
on any chain and have no test bypass, so hold ``rst_n`` and ``cfg_rst_n`` high
during scan test.

Each way chain runs through one flip-flop of the top between ``scan_in`` and
the way, and through another between the way and ``scan_out``. These port
stages give the long wires to the far ways a whole cycle. A way chain is
therefore two flip-flops longer at the cluster's ports than in the way, and
its first and last flip-flops are the port stages. Take a way chain's
length from the bank's chain report and add two. The top's own chains are
listed flip-flop by flip-flop in the cluster's chain report, which has no port
stages.

In the functional mode the cluster's constraints check no setup on a path
through a way's ``scan_in`` or ``scan_out`` pin, and hold is checked as
usual. Such a path carries no functional data there. A way's ``scan_in``
reaches only scan inputs of flip-flops whose scan enable is held at 0, and
an output stage drives only its ``scan_out`` port, which you read in shift
alone. The kit's scan flip-flop checks setup on its scan input even while
scan enable is 0, so without these exceptions the timer would require the
path of about 900 um from way 7 to its output stage to settle within one
1 ns cycle. If your
chip timing reads the cluster's netlist, keep both exceptions in its
functional mode. The section "Scan exception proof" of the verification
document describes the script that proves these conditions on the netlists.

The functional mode also relaxes the clock domain's reset release. It
checks no setup on a fall of the synchronizer's output through its clock,
since that output falls only through its asynchronous set. It gives the
release two cycles to reach the ways' reset and enable flops in the spine,
which load their reset values in the first cycle after it. Keep both in
your chip timing if it reads the cluster's netlist. The section "Reset
exceptions" of the verification document gives the assertions behind them.

The lengths below are those of the bank's run bank-19 and of the top's run
route-12, read from each level's chain report.

=============================== ===================================================
Chains                          Length at the ports
=============================== ===================================================
way chains, ports 0 to 79       511 or 512, with the bank's chains of 509 and 510
top ``clk`` chains, 80 to 104   565 to 568
top ``cfg_clk`` chain, 105      75
=============================== ===================================================

Every scan flip-flop has only an inverted output. The data inverts at every
flip-flop of a chain, and the wiring around the port stages can add an
inverter, so take each chain's polarity from the netlist. The scan shift
simulation (``make scan``) writes every chain as the ports see it, with the
inverters between its stages, to ``build/scan-sim/cluster/chains.txt``, and
shifts a pattern through all 106 chains at once.

What the chip must tie or check
===============================

================================= ============================================
Item                              What the chip does
================================= ============================================
``cluster_id``                    ties it to the cluster's number
``scan_en``, ``test_mode``        ties or drives them to 0 in functional use
``scan_in``                       drives or ties every bit, never floats it
reserved header bits              drives ``mreq_hdr[79:54]`` and
                                  ``fill_hdr[15:7]`` to 0
request identifiers               keeps each ``id`` unique among the mesh's
                                  requests in flight to one cluster, because
                                  responses leave in any order
``evict`` channel                 applies the flits for one line in the order
                                  of arrival, so that a read that follows a
                                  write-back returns the written-back data
poisoned write-backs              keeps the ``poison`` bit with the line and
                                  returns it with ``error`` set, so that the
                                  error is not lost
reset of ``clk``                  resets the mesh and memory peers with it, as
                                  described above
link                              abuts the clusters of a row with their link
                                  pins aligned, and matches ``clk`` latency
                                  along the row
supply                            lands micro-bumps on the cluster's M9 feed
                                  points at a pitch of 50 um or less for each
                                  net, and routes nothing over the cluster,
                                  which uses M1 to M9
================================= ============================================
