=========
Floorplan
=========

The cluster is a rectangle three times as wide as it is tall. Its eight ways
are copies of one hardened partition, ``llc_bank``, placed in two rows of four
along a west-east spine that carries the commands, the statuses and the two
data chains. The controller column stands at the west end, next to the mesh,
and the memory interface column at the east end, next to the far memory
controller. Each level is one column of two banks, so a beat travels the
shortest distance for the level that it serves.

::

    north edge, register port at the west end
   +------+---------+---------+---------+---------+-----+
   |      | way 0   | way 2   | way 4   | way 6   |     |
   |      | level 0 | level 1 | level 2 | level 3 |     |
   | ctrl +============== spine ==================+ mem |
   |      | way 1   | way 3   | way 5   | way 7   | if  |
   |      | level 0 | level 1 | level 2 | level 3 |     |
   +------+---------+---------+---------+---------+-----+
    west edge: mesh, link, clk, scan   east edge: fill, evict, link

The north row holds the even ways and the south row the odd ways. A south-row
bank is the same block placed mirrored about the x axis (orientation ``MX``),
so the pins of every bank face the spine. Use ``place_macro`` for the banks so
that the mirrored copies land on the routing grid.

Every size on this page is an estimate made before the first synthesis. The
estimates are marked in the section "Estimates to correct", and you correct
them from the first synthesized netlist and again from the first placement.

Outline
=======

The outline is about 1,006 x 333 um. The widths and heights add up as
follows.

======================== ============ ===================================
Part                     Size (um)    Notes
======================== ============ ===================================
controller column        40 wide      includes the west core margin
bank                     228 x 140    four across, two high
channel between banks    10 wide      three in each row, at most 10
memif column             24 wide      includes the east core margin
spine                    40 high      between the two rows
core margin              6.5 high     at the north and south edges
total                    1,006 x 333  40 + 4 x 228 + 3 x 10 + 24 across
======================== ============ ===================================

The channels between banks are plain channels. They hold the link repeaters
and nothing else of size. The spine, the two columns and the channels are the
only places for the top's standard cells.

Cluster pins
============

================== ============================================ ============
Edge               Ports                                        Layers
================== ============================================ ============
west, north half   ``link_eb_in``                               M6
west, middle       ``mreq_*``, ``mrsp_*``, ``clk``, ``rst_n``,  M4, M6
                   ``cluster_id``, ``scan_en``, ``test_mode``,
                   ``scan_in``, ``scan_out``
west, south half   ``link_wb_out``                              M6
east, north half   ``link_eb_out``                              M6
east, middle       ``fill_*``, ``evict_*``                      M4, M6
east, south half   ``link_wb_in``                               M6
north, west end    ``cfg_*``                                    M5, M7
================== ============================================ ============

Place ``link_eb_out`` at the same heights and on the same tracks as
``link_eb_in``, and ``link_wb_in`` at those of ``link_wb_out``. Clusters of a
mesh row abut, so a link pin of one cluster then meets its partner on the next
cluster without a jog.

Bank floorplan
==============

A bank holds 12 macros. The sizes are those of the ASAP7 fakeram LEFs.

======================= ====== ================ ============ =============
Macro                   Count  Size (um)        Area (um2)   Use
======================= ====== ================ ============ =============
``fakeram_256x128``     8      16.72 x 84.0     1,404.5      data
``fakeram_256x64``      2      16.72 x 42.0     702.2        check bytes
``fakeram7_256x34``     2      8.93 x 42.0      375.1        tag entries
total                   12                      13,390.4
======================= ====== ================ ============ =============

Every pin of these macros lies on their west edge in M4. In the default
orientation the read data leaves at the lower end (y up to 37 um of 84), the
write data enters in the middle, and the address, enables and clock are at the
upper end.

The macros form one band along the bank edge away from the spine, and the
logic band runs along the spine edge, where all of the bank's pins are. In the
bank's own coordinates the spine is at the south, so the macro band is flush
with the north edge. The macros stand in facing pairs that share one pin
channel. The west macro of a pair is flipped (``MY``) and the east macro is in
the default orientation (``R0``), so both read-data groups sit at the south
end of the channel, nearest the logic band.

The two macros of a data pair hold the same beat and word pair of the two
halves (``set[8]``), so they share address and write data, and the half select
of their read data sits in the channel. In the fifth pair each column holds a
check macro with a tag macro 0.96 um below it, so that the check macro's
lowest read-data wire has room to pass the tag macro's corner. From west to
east the pairs are these.

==== ================================= ====================================
Pair Macros                            Data
==== ================================= ====================================
1    2 x ``fakeram_256x128``           beat 0, words 0 and 1
2    2 x ``fakeram_256x128``           beat 1, words 0 and 1
3    2 x ``fakeram_256x64`` facing     check bytes, and tag entries
     2 x ``fakeram7_256x34``
4    2 x ``fakeram_256x128``           beat 0, words 2 and 3
5    2 x ``fakeram_256x128``           beat 1, words 2 and 3
==== ================================= ====================================

This order puts the two macros that feed one bit of ``din_beat`` and
``dout_beat`` side by side, and the check bytes, which every word needs for
its correction, in the middle. Order the bank's pins along the spine edge in
the same way. Bits 0 to 127 of the beat ports go under pairs 1 and 2, the
check bits 256 to 287 and the command and status ports under pair 3, and bits
128 to 255 under pairs 4 and 5. The clock pin sits at the middle of the edge.
Bank pins use M3 and M5.

Channel width
-------------

The macros take 4 x 2 x 16.72 + 16.72 + 8.93 = 159.4 um of the 228 um width.
Five channels of 13 um take 65 um, and the remaining 3.6 um is split between
the two ends of the band. The pairs stand back to back with no gap, because
no pins lie on those edges and a narrow gap would only hold rows that cannot
be used. A channel must never be narrower than 12 um.

A data pair sends about 270 signals along its channel (128 selected read
bits, 128 write bits, 8 address bits, the enables and the clock). A 12 um
channel offers about 330 M3 tracks and, after the supply straps, about 170 M5
tracks, so it is about half full. Without the shared address and data it
would need nearly all of them. The kit's macro model asks for 50 ps of hold
on every input, which takes a few buffers for each input, and they belong in
the channel next to the pins. Cover each channel with a partial placement blockage that leaves
room for these buffers and the read select, so that the placer does not pack
other logic into it.

Keep a halo of 2 um between the macro band and the logic band. The logic band
is then about 54 um high.

Bank size
---------

The bank's core follows from a utilization of 52%, counting standard cells
and macros over the core, as the placement check counts them.

================================================ ============
Item                                             Area (um2)
================================================ ============
macros                                           13,390
about 5,000 scan flip-flops (SDFHx1, 0.36 um2)   1,820
about 17,000 other cells at about 0.08 um2       1,360
cells and macros                                 16,570
core at 52%                                      31,870
228 x 140 um                                     31,920
================================================ ============

The flip-flop count is dominated by the five line registers and buffers of 576
bits and the two port registers of 338 bits. Because the macros are four
fifths of the total, an error of 20% in the cell area moves the utilization
by about 2 points. The clock tree, hold buffers and timing repair add cell
area after synthesis, so check the figure again after the first placement.

Bank flow
---------

The bank is built by ``make bank``, which runs these stages in order. Each
stage reads the database of the stage before it and reruns only when the
content of its inputs changes. Set ``BANK_DIR`` to build a trial in a folder
of your own.

============ ================ ==================================================
Target       Database         Work
============ ================ ==================================================
bank-synth   ``1_synth.v``    synthesis at the slow corner, assertions ignored
bank-scan    ``2_scan.odb``   floorplan, then every flop swapped for a scan flop
bank-place   ``3_place.odb``  global placement, chains stitched, repair, legalizing
bank-grt     ``4_grt.odb``    global route of the placement, to judge it only
bank-cts     ``5_cts.odb``    clock tree, macro clocks, setup and hold repair
bank-route   ``6_route.odb``  global route, repair, detailed route up to M5
bank-final   ``final.odb``    fill, DEF, netlist ``final.v``, SPEF per corner
bank-gds     ``final.gds``    KLayout stream-out with the kit's cell layouts
bank-views   ``views/``       abstract LEF and one Liberty view per corner
============ ================ ==================================================

``make flow-ci`` builds the bank through placement, and
``scripts/check_floorplan`` then holds the placed database to the figures in
"Checked figures", the scan chains included.

Bank scan chains
----------------

Synthesis maps every flip-flop to ``DFFHQNx1``, since the kit's ``DFFHQx4``
has no scan twin. The scan stage swaps each one for the ``SDFHx1`` of the same
drive in the database, because OpenROAD's ``scan_replace`` crashes on this
kit. The bank has no reset synchronizer, so every flip-flop is a scan
flip-flop. The stage also connects the test enable of every clock gate that
synthesis inferred to ``scan_en``. The way's own gate keeps ``test_mode``.

The chains are stitched after global placement. The flip-flops are cut into
ten west-to-east strips of equal count, one strip for each chain. Within a
strip, the flip-flops behind one clock gate follow each other, so that two
neighbours in a chain hang on the same branch of the clock tree and the shift
paths need few hold buffers. Each such group is walked in columns, up the
first and down the next, so that a chain starts and ends near the south edge,
where its ports are. Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``,
and the strips are numbered from west to east like the ports. ``SDFHx1`` has
only ``QN``, so each flip-flop's ``QN`` drives the next ``SI`` and the data
inverts at every stage.

The stage writes ``reports/scan_chains.txt``, with one line for each chain:
the scan-in port, the flip-flops in shift order, and the scan-out port. The
shift simulation reads the chain order and the inversions from it.

Bank clock tree
---------------

The way's clock gate sits at the clock pin, and the tree is built below it
from ``BUFx12`` buffers, with clock wires estimated on M5 rather than at the
platform's default resistance, which is that of the lower layers. The gates
that synthesis inferred hang on that tree, and each has a tree of its own.

Each macro clock pin has a ``BUFx4`` of its own, fixed in a short row just
below the pin that the floorplan adds for it. The row reaches one M5 strap of
each supply, and the channel's placement blockage covers all of it but the
buffer and the two end caps, so no other cell is legalized there. A macro
clock pin is 25 fF at the far end of an 84 um channel, and a driver at the
mouth gave it a slew of about 470 ps and an arrival 200 ps after its own
buffer.

These buffers are taken off the clock net before the tree is built, because
the tree builder would put them on a tree of their own. Afterwards the
buffers of one channel share a ``BUFx12`` repeater at the channel mouth, which
is fed from the net three levels above the leaf buffer nearest the mouth. The
repeater, the wire up the channel and the macro's buffer take about as long
as the levels skipped, so a macro sees about the registers' edge. In the
final run, with estimated wires at the slow corner, the clock reached the
registers behind the inferred gates at 342 to 374 ps, the other registers at
371 to 398 ps and the macros at 362 to 398 ps. This is the bank insertion
delay that the cluster's tree allows for.

After the tree, the constraints are read again, which propagates the clock
and counts the port budgets from the mean arrival at the registers. Setup is
repaired at the slow corner with 20 ps of margin and hold at the fast corner
with 8 ps, which covers the few ps by which hold inside a bank reads worse in
flat timing. The flow leaves ``scan_en`` free from placement on, so that its
net is buffered and the shift paths get hold repair, and it times the setup
of ``scan_en`` only at the shift period, as the mode ``shift`` does.

Bank routing and views
----------------------

Signals use M2 to M5 and the clock M4 and M5. Detailed routing uses the same
layers and reaches the cell pins on M1. Setup and hold are repaired again on
the global routes before the detailed route. The kit's technology LEF has no antenna rules and
the kit has no diode, so the antenna step finds nothing to mend. The final
stage removes the placement blockages and fills every gap in the rows, those
under the macro clock pins included, with ``FILLER`` cells. Decaps are never
used there, since they can break the spacing to routed wires.

The GDS is streamed by KLayout from the final DEF, with a copy of the kit's
technology file in the build folder whose LEF paths count from the DEF's
folder. The fakeram macros have no layout and stay empty cells. ASAP7 has one
set of extraction rules, so the SPEF of every corner holds the same
parasitics.

Each view is written in an OpenROAD session of its own. The abstract comes
from the routed pins and obstructions. Each Liberty view loads only its own
corner and reads the functional constraints without ``set_driving_cell``,
since the timing model would otherwise count the clock port's driver into
every arc.

Spine and link
==============

The spine is 40 um high and holds the chain merges, the stage registers
between levels 1 and 2, the operation decode for each bank and the buffers of
the command and status paths. At its west end it carries about 1,180
west-east wires: two chains of 338, the search and operation slots (about 105)
and the statuses of all eight ways (368). In 40 um, M4 offers about 830
tracks and M6 about 620, so the west end is about 80% full. Where global
routing shows overflow there, let those wires use M6 over the banks' logic
bands, which the link leaves free.

The placement step splits the spine into five regions. A band 30 um wide
at the middle channel, between levels 1 and 2, holds the stage registers of
both chains and of the status return, with the gates that reset their
data. The four columns west and east of it hold each level's decode, tap
and merge cells, so that a chain runs one way from its source to its stage.
The step finds these cells by structure. A stage register takes its data
from the far side (ways 4 to 7 and ``memif``) and gives it to no far pin,
or the other way round, and a decode or merge cell belongs to the level of
the ways that its cone reaches. Without the regions, the untimed placer put
stage registers up to 350 um east of the middle channel (record "Cluster
top, placement of the spine's chains").

A level's chain cells are drawn toward the next level and pile up against
the edge of their column. After global placement the step therefore spreads
the cells within 10 um of an edge between two spine regions evenly over the
30 um next to that edge inside their own region, keeping their order, and
legalization settles them. No cell leaves its region. In the stage band,
which is 30 um wide, the cells near each edge spread over the whole band.
The edges of levels 0 and 3 at the controller and ``memif`` columns are not
spread. Without it, run
route-5 put up to 490 cells in 2 um at the edge between levels 0 and 1, and
its detailed route did not converge.

Each way's last reset and enable flip-flops (``bank_rst_n`` and
``bank_way_en`` in the spine) stand in the spine next to the way's ``rst_n``
and ``way_en`` pins. The placement step finds them as the flip-flops that
drive one of these pins and nothing else, and moves them there with their
output cell and their D-input gate. The flip-flop that releases their resets
(``way_reset_release``) drives only these eight gates, so it stands in the
stage band at the middle channel, at most about 450 um from any way. At the
controller's edge it reached ways 6 and 7 about 830 um away in one cycle
(run route-6).

Repair buffers that the placer leaves over a bank belong to spine nets, so
they move to the spine's edge at the same x. Only link cells move into a
channel, because a spine net whose buffer stands in a channel runs up the
channel and back.

The cluster routes the link on M6 and M7 over the partition rows, eastbound
over the north row and westbound over the south row. Each direction takes a
band of about 83 um over the macro band of its row, away from the spine, with
its 288 pins on every fourth M6 track clear of the M6 pads of the power via
stacks (section "Power plan").
M7 carries the short vertical runs in the columns and channels.

The first link stage of each direction sits in the column at its input edge
and the second in the column at its output edge, so the path between the two
stages crosses about 950 um in one cycle. Every bit gets a ``BUFx12f``
repeater next to its first stage and one in the middle of each of the three
channels, at the height of its pins, which gives four spans of about 240 um.
With the flow's M6 figures of about 12 ohm and 0.18 fF a micron, a span has
about 2.8 kohm and 42 fF and takes about 110 ps with its repeater at the slow
corner. The flow places these repeaters itself, because repair alone put two
repeaters into each channel and one at every bank edge.

The top's floorplan, and not the ways' abstract, blocks M5 over each way. The
abstract obstructs M1 to M4 over the whole block and M5 only in a 1.0 um band
at the pin edge, and the floorplan adds an obstruction of its own over the
rest of M5. The detailed router sees the same blockage either way. The global
router, however, halves M6 over every gcell where a macro's own abstract
obstructs M5, because the via from M6 to M7 is wider than 0.8 of an M6 track.
With the halved M6 it left 4 of 9 tracks in each gcell row over a way and
detoured about a third of the link's spans toward the spine.

Implement the link, the chains and the bank's data paths against 0.952 ns
from the first placement. The 1.05 GHz revision may touch only 3% of a level's
instances, which is about 510 to 600 top cells and 660 bank cells, and the
link alone has 576 paths, so these wide paths must meet 0.952 ns without any
ECO change.

Routing layers
==============

========= ============== ==============================================
Level     Signals        Supply
========= ============== ==============================================
bank      M1 to M5       M1 and M2 rails, M5 straps, which are its pins
cluster   M1 to M7       M8 and M9 mesh, via stacks down to M5
========= ============== ==============================================

Over a bank, the cluster uses only M6 and M7 for signals. The top's own
standard-cell areas use the same M1 and M2 rails and M5 straps as a bank,
joined to M8 by via stacks.

The bank's abstract obstructs M1 to M5 over the whole block. The bloated
obstruction that ``write_abstract_lef`` gives stops about 0.5 um short of the
block's edges, and the global router then ran link spans on M2 along the
outer edge of every bank, so the view step widens it. M2 to M5 are also
blocked in the die margins beyond each bank.

Global routing keeps these layer adjustments.

===== ========== ==================================================
Layer Adjustment Reason
===== ========== ==================================================
M2-M5 0.25       pin access in the columns, channels and spine
M6    0          the router already halves M6 over every bank
M7    0.10       vertical runs only, mostly empty
===== ========== ==================================================

The global router halves the capacity of M6 wherever a macro obstructs M5,
because the M5 to M6 via is wider than 0.8 of an M6 track. Over a bank M6
keeps 4 wires in each 0.57 um row of the routing grid, where the cluster has
9 tracks. Any further adjustment would leave 3, less than the link needs, so
M6 has none. This is also why the link's pins stand on every fourth track.
A band on every other track would need 4.4 wires in each row, and one on
every third track needs 3, with which the router detoured many of the
link's spans.

Power plan
==========

The static drop limit of 3% of the supply is shared between the levels,
because their drops add. A bank may drop 0.5% inside itself and the cluster
2.5% from its feed points to the bank pins.

The analysis uses fixed macro powers of 4.0 mW for a ``fakeram_256x128``, 2.2
mW for a ``fakeram_256x64`` and 1.4 mW for a ``fakeram7_256x34``. A bank's
macros then take 8 x 4.0 + 2 x 2.2 + 2 x 1.4 = 39.2 mW over 13,390 um2, or
about 2.9 W/mm2. Spread over the whole macro band of about 228 x 84 um it is
about 2.0 W/mm2. At 0.63 V the eight banks draw about 0.5 A for their macros
alone.

The bank's own analysis feeds its M5 straps over their whole length, so the
drop along a strap between the cluster's via stacks falls into the cluster's
share. For straps of width ``w`` at a pitch ``p`` for each net, a strap over
the macro band carries a current ``i`` per micron of ``p`` times 2.9 W/mm2
divided by the supply, and has a resistance ``r`` per micron of the sheet
resistance divided by ``w``. The drop at the middle of a span ``L`` fed at
both ends is ``i L^2 r / 8``. M5 has about 0.46 ohm a square in the flow's
figures. The results at 0.63 V, for ``L`` of 40 um, are these.

===================================== ============ =============
M5 straps for each net                Drop (mV)    Share
===================================== ============ =============
0.12 um wide, 2.976 um pitch          10.7         1.7%
0.216 um wide, 2.16 um pitch          4.3          0.7%
===================================== ============ =============

The narrow straps would use most of the cluster's 2.5% on the straps alone,
so a bank uses straps 0.216 um wide on a 2.16 um pitch for each net. They
take about a quarter of the bank's M5 tracks, which the logic band can spare.

The bank as built (run bank-14, ``strap_width`` and ``strap_pitch`` in
``flow/bank/setup.tcl``) departs from this plan. Its straps are 0.12 um
wide on a 4.32 um pitch for each net, which by the same formula drop about
15.5 mV (2.5%) over a 40 um span. The record "Cluster top, IR drop" reads
the grid's drop over the ways.

The cluster joins every bank M5 strap by via stacks at most 40 um apart along
its length. Put eight rows of stacks over each bank row, 17.3 um apart, with
the first and last half a step from the row's edges, because an end fed from
one side drops four times as much as a span of the same length fed at both
ends. One more row stands on the spine's centre line and feeds the top's M5
straps there. Each row is a VSS and a VDD strap on M8, VSS below, 2.0 um wide
and 1.0 um apart, and each stack has six rows of cuts. Over the bank's straps
of 0.12 um the formula above gives about 2.9 mV (0.5%) for a span of 17.3 um.

A row blocks M6 only at its stacks. The M6 pad of a stack is 0.444 um tall and
centred on its M8 strap, and every signal pin keeps 0.25 um from it, so a row
takes two bands of 0.944 um from the pins and about 14 tracks from a long M6
wire. The spine's row therefore costs about 14 to 30 of the spine's 882 M6
tracks, where a row kept whole would cost about 94. A second row over the
spine would double this and bring no gain over the ways, so the spine has only
the one on its centre line.

The link's pins take every fourth M6 track outside these bands, counted from
0.5 um inside the core's outer edge toward the spine. A bank row offers 539
such tracks, and the bands leave 480, of which the link's 288 use the outer
ones. The table gives the link's bands as the floorplan placed them.

=============== ====================== ========= ============================
Bank row        Link band (um)         Height    Macro band (um)
=============== ====================== ========= ============================
north           250.832 to 333.776     82.9 um   250.02 to 334.53
south           1.616 to 84.304        82.7 um   1.08 to 85.59
=============== ====================== ========= ============================

Each link band lies within the macro band of its row, so the whole logic band
of 54 um stays free of the link. Three rows of stacks stand over each logic
band, and they leave 756 of its 844 M6 tracks to the spine's wires that
overflow there (section "Spine and link").

Each column of bumps lands on a group of five M9 straps of its net, 2.0 um
wide and 3 um apart, so that the group lies under the 16 um pad. A single M9
strap carries the column's whole current between the bump rows and the M8
rows, and with one strap of 1.6 um that drop was larger than the drop along
the bank's straps (record "Cluster top, power grid for the IR limit").

The bumps stand on a lattice of 24 um, with VSS and VDD in turn from the
south-west corner. The lattice fits 14 rows and 42 columns on the die, so
each net has 7 rows and 21 columns, its pads are 48 um apart, and it comes
within 36 um of every edge. The first pad of each net stands at these
offsets from the die's south-west corner, and the pattern is the same
turned by 180 degrees about the die's centre.

===== =============================== ========== ==========
Net   First pad centre (um)           Columns    Rows
===== =============================== ========== ==========
VDD   x 35.36, y 11.80                21         7
VSS   x 11.36, y 35.80                21         7
===== =============================== ========== ==========

Two clusters that abut in a mesh row therefore have their nearest columns
22.72 um apart across the boundary rather than 24 um, and each net's columns
stay 46.72 um apart there.

The cluster's 2.5% is shared along the path from a bump to the worst point
of a bank strap as the table shows. The measured figures come from the IR
study of record "Cluster top, power grid for the IR limit" (section "Grid L
at global route") on run route-6's database, at the ways' worst VDD and VSS
points with their current spread along the straps. The study feeds each pad
over its whole area at the supply voltage, so the pad and bump themselves
drop nothing in it, and their share is kept for them.

=========================================== ======= ============ ============
Part of the path                            Budget  VDD measured VSS measured
=========================================== ======= ============ ============
Bump and pad                                0.40%   not modelled not modelled
M9 group, from the pad to the M8 row        0.60%   0.00%        0.54%
M8 row, from the M9 group to the stack      0.50%   0.33%        0.30%
Stack from M8 to the bank's M5 strap        0.40%   0.30%        0.21%
Bank's M5 strap, from the stack onward      0.60%   0.56%        0.51%
Total                                       2.50%   1.19%        1.56%
=========================================== ======= ============ ============

The worst VDD point lies under a row of VDD pads, so its M9 share is
nearly nil. The worst VSS point lies 19 um from the centre of the nearest VSS pad row,
and its M9 share is the largest of its path. The bank's own 0.5% comes on
top of these figures.

The top's own M5 straps stop at the edge of the ways' macro grid. Give that
grid a halo one row (0.27 um) smaller than the rows' cut around a way, so
that the top's straps reach the first rail beyond each way and give it a
via stack at every strap. With the full halo, the rails along both edges of
the spine had stacks only in the columns and channels, and the record
"Cluster top, IR drop" found the worst drop of the top there.

The cluster's feed points are the micro-bump sites of the package, at a pitch
of 50 um or less for each net on the M9 straps. Each feed point is an area of
M9 the size of a bump pad, not a single point, because M9 is thin and a point
source overstates the drop. The IR record states the pitch and the pad size.
Give every ``add_pdn_connect`` above M6 a cut pitch, because the default via
arrays there break the spacing rules.

The macro powers and the strap resistance are estimates. The cluster's ``ir``
check gives the figure that counts.

Clock plan
==========

``clk`` enters at the middle of the west edge and runs as a balanced trunk
along the spine. The trunk has a tap at each level for the two bank clock
pins and the spine registers of that level, and a tap in each column for the
controller, ``memif`` and the link stages. The two stages of each link
direction hang on the taps at opposite ends of the trunk, so the trunk must be
balanced end to end.

A bank's clock pin gets an arrival earlier than the top's own registers by
the bank's insertion delay, which its timing view states, so bank and top
registers see the clock together. Inside a
bank, hang the macros' clock pins on the register tree, because the macro
read paths and the registers around them must see the same edge.

Each way's clock gate is an ICG cell behind the ``llc_clock_gate`` wrapper at
its bank's clock root. ``test_mode`` drives its test enable, so the gate is
open in ``shift``.

``cfg_clk`` enters at the west end of the north edge and stays in the
north-west corner, where the register port's ``cfg_clk`` side sits.

The clock tree step (``make cluster-cts``) builds the trunk from
``BUFx16f`` cells on the spine's centre line. Four repeaters carry the clock
from the pin to the middle channel, where it splits into two equal branches
to the outer channels. At each of those two nodes, a feed buffer for each of
its three taps (two levels and a column) drives a point-to-point wire to its
tap, so every tap sees eight trunk buffers. Each clock pin of ``clk`` moves
to the tap of its column, with the columns split at the channels' middles,
and the tree builder then builds one tree below each tap, each clock gate
and ``cfg_clk``, with ``-clk_nets`` so that the trunk is not buffered again.

The tree builder balances each tree but not the trees against each other,
and the controller and ``memif`` taps, with thousands of registers, get the
deepest trees. The step therefore measures each tap's mean register latency
and puts ``BUFx2`` delay cells (about 20 ps each) after the shallower taps
until they meet the slowest one, or the latest way's registers where those
come later.

The routed wires move the taps apart again, by about 100 ps in run
route-4, and any cell added to the routed tree would need a new route,
which moves them once more. The final stage therefore balances the taps on
the extracted wires by threshold voltage alone. It swaps a tap's delay
cells and tree buffers to RVT to slow the tap or to SLVT to speed it,
nearest level first, until each tap's registers lie within a few ps of the
registers' mean at SS. A Vt twin has the same footprint and pins, so no
cell or wire moves. The ways' buffers and their delay cells keep their
flavour.

After every round the balance times the design again, over the slow and fast
corners, and undoes the round where any figure below is worse than before by
more than its tolerance. Hold is judged from zero where it was met.

================================= ================== =======================
Figure                            Mode and period    Tolerance
================================= ================== =======================
Worst setup                       ``func``, 1.0 ns   4 ps
TNS                               ``func``, 1.0 ns   1% of the figure before
Worst setup                       ``func``, 0.952 ns 4 ps
TNS                               ``func``, 0.952 ns 1% of the figure before
Link, worse of the two directions ``func``, 0.952 ns 4 ps
Worst hold                        ``func``           4 ps
Worst hold                        ``shift``          4 ps
================================= ================== =======================

The ECO's period counts because the tree is frozen for the ECO. The final
stage reads the constraints again for each mode and period, so the port
delays count from the registers' mean after the swaps, as in sign-off. Shift
keeps the functional exceptions loaded, which drop setup only or keep hold at
the launch edge, so its hold is timed as in a session of its own.

An undone round leaves the level taps as they were from then on, because a
late tap can be useful skew for the paths that end under it. In run route-6
the first round pulled the level 0 and 3 taps in by 55 ps and cost 36 ps of
setup on the reset path to way 6, which the constraints now give two cycles.
The controller and ``memif`` taps carry the link's two stages at opposite
ends of the trunk, and the link takes no ECO change, so their swaps are
judged again on their own and stay if they cost nothing. The balance report
(``reports/clock_balance.rpt``) gives the figures before the swaps, after
each round and after the guard, with the registers' mean at SS and FF, each
tap and the two column taps against each other, and each port group's worst
register and count of registers more than 5% of the period from the mean.

The ways' clock pins are taken off ``clk`` before the tree is built, so the
tree builder never sees them. Each pin then gets a ``BUFx8`` beside it, fed
from its level's tap or a buffer of the tap's tree near the pin, at the
point where the clock arrives the registers' mean latency less the way's
insertion delay. The step reads that delay from the way's timing view at
each corner, aims at the slow corner, puts ``BUFx2`` delay cells in front of
the way's buffer where the pin is early, and reports each pin against its
target at both corners.

Scan
====

Every flip-flop is a scan flip-flop, apart from the reset synchronizers, whose
flip-flops have asynchronous resets. A chain stays in one clock domain and
holds about 600 flip-flops at most.

========= ====== ============================== ==========================
Level     Chains Flip-flops per chain           Cluster ports
========= ====== ============================== ==========================
bank      10     about 500 (5,000 in all)       ``scan_in[10w+9:10w]`` for way ``w``
cluster   20     at most about 600              ``scan_in[99:80]``
========= ====== ============================== ==========================

Bank chains come out at the bank's ``scan_in`` and ``scan_out`` ports and run
straight to cluster ports, with ``scan_out`` numbered like ``scan_in``. The
``cfg_clk`` flip-flops form their own chain among the top's 20. Stitch chains
by placement, and never end a chain on the first stage of a synchronizer.

The cluster's constraints time the scan ports in both modes, so a bank chain
must reach its cluster port in one 1 ns cycle in ``func``. That is about
870 um from the west edge to ways 6 and 7. A bank view written before the
bank has scan chains has no arcs on its scan ports, which would leave the
cluster's ``scan_out`` ports unconstrained. The view step then gives each
``scan_out`` the clock-to-output arcs of the bank's registered
``sts_status[0]`` output, and each ``scan_in`` and ``scan_en`` the setup and
hold checks of its ``way_en`` input, as the chains will have in the final
views. A view of a bank with chains is left as written.

The cluster's constraints also hold every pin to the kit's 320 ps transition
limit, because the bank views carry no limit on their pins and repair would
otherwise leave the long nets into the ways unbuffered.

Threshold voltage
=================

LVT is the base flavour. Keep SLVT at or below 15% of each level's cells at
freeze, against the limit of 25%. The ECO rounds together touch at most 3% of
a level's instances, so the SLVT share after them stays below 18% even if
every touched cell becomes SLVT.

Checked figures
===============

The floorplan check in CI holds the placed design and the flow's settings to
these figures.

==================================== =====================================
Item                                 Value
==================================== =====================================
bank utilization                     52%
channels between banks               at most 10 um
pin channels between macros          at least 12 um
macro orientation                    ``MY`` west of a channel, ``R0`` east
bank pins                            spine edge only
bank routing layers                  M1 to M5
cluster routing layers               M1 to M7, supply on M8 and M9
scan chains                          10 a bank, 20 in the top, about 600
                                     flip-flops at most, one clock domain
==================================== =====================================

Estimates to correct
====================

These numbers are estimates until the named run corrects them.

============================================= ===============================
Estimate                                      Corrected from
============================================= ===============================
outline 1,006 x 333 um                        first synthesis, clock tree
bank 228 x 140 um, 5,000 flip-flops           first synthesis, then placement
spine 40 um, columns 40 and 24 um             first synthesis, global route and clock tree
top cell count of 53,000 (first 17,000)       first synthesis and routed netlist
link crossing of about 0.4 ns                 first placement
strap drop of about 0.5%                      cluster ``ir`` check
bank insertion delay                          bank's clock tree
SRAM timing                                   stays an estimate, because the
                                              fakeram Liberty is typical only
============================================= ===============================
