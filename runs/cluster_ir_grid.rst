=========================================
Cluster top, power grid for the IR limit
=========================================

The sign-off ``ir`` check on the final database of run route-4 read these
lines in its two logs, against 2.5% for each net, with the worst points at
``u_way5`` on VDD and ``u_way3`` on VSS::

    Net              : VDD
    Percentage drop  : 17.52 %
    Net              : VSS
    Percentage drop  : 13.15 %

The record "Cluster top, IR drop" showed that the check draws each way's
whole current on the middle line of its M5 straps, and that the grid missed
the limit even with the current spread along the straps. This record
designs a grid that meets 2.5% on both nets with the ways' current spread
and the bank's own drop added (0.31% on VDD and 0.24% on VSS), and that
leaves each bank row the M6 tracks for the 288 pins of its link direction.

Every figure below comes from scratch OpenROAD sessions on run route-4's
final database. ``flow/studies/ir_regrid.tcl`` rips up the grid and builds
it again with the flow's own settings, row placement and
``flow/cluster/power.tcl``, with the changes of each candidate set through
``GRID_SET``. ``flow/studies/ir_spread.tcl`` then analyses each net twice,
with each way's current spread along its straps and with each way lumped as
the check does. On route-4's own grid the lumped session reads 17.51% on
VDD and 13.03% on VSS, within 0.12 points of the check. Run grid3 took
grid L, the changed grid, through the flow to global route. The check was not run on it.

Where the drop sat
==================

With route-4's grid and the current spread, the worst VDD point lies on a
strap of way 1 at y 67.9 um. The strap sinks next to the stacks on either
side already read 5.71%, and only 1.21% more falls along the strap to the
worst point. Most of the drop therefore lies above the bank's straps, in
the stacks, M8 and M9. Three features of the grid cause it.

- Each M8 row is one pair of 1.6 um straps, and the rows stand 34.6 um
  apart, so each M8 strap carries the current of a 34.6 um band of the
  ways.
- Each bump column feeds one 1.6 um M9 strap of 0.25 ohm/um, which carries
  the column's whole current between pads 50 um apart.
- The bump lattice leaves VSS 48 um from the north edge and 43 um from the
  east edge, where VDD comes within 23 and 18 um.

Rows closer together take current off each M8 strap and shorten the bank's
straps between stacks. A group of M9 straps under each pad carries the
column's current on several straps at once. A lattice centred on the die
brings both nets near every edge. It moves VSS to 12 um from the north edge
and 35 um from the east edge, and VDD to 36 um from the north edge.

The rows do not follow the bump rows. With a group of M9 straps under every
pad, a pad reaches the rows through its group, and rows at equal steps
across each bank row keep the ends of the bank's straps short and keep every
row off the straps' middle line. Stacks with more cuts at fewer points and
wider M8 over the spine, channels and columns alone were not tried, because
the closer rows and the M9 groups already met the limit.

Candidates
==========

Grid E changes only the rows, and grids F and G each add to the one before.
Grids H and I each change G in one way, and grids J and K each change I.
Grid L changes K as the design review asks and is the flow's grid. Every grid
keeps stacks of six rows of cuts and the ways' macro grid halo of 0.81 um.

======= =================================================================== ==============
Grid    Change                                                              Free tracks
======= =================================================================== ==============
route-4 As routed: 4 rows a bank row 34.6 um apart, each a pair of          461 / 510
        1.6 um M8 straps 0.8 um apart, one 1.6 um M9 strap each 50 um for
        each net, pads 50 um apart for each net
E       6 rows a bank row, 23.1 um apart, and 2 over the spine, each a pair 403 / 494
        of 2.0 um straps 0.8 um apart
F       M9 in groups of three 2.0 um straps, 6 um apart                     403 / 494
G       M9 in groups of five 2.0 um straps, 3 um apart, and the bumps on a  403 / 494
        lattice of 24 um (48 um for each net)
H       G with two pairs of M8 straps in each row                           272 / 450
I       G with 8 rows a bank row, 17.3 um apart                             358 / 480
J       I without the rows over the spine                                   not counted
K       I with 1.0 um between the M8 straps of a row                        351 / 480
L       K with one row on the spine's centre line and the pins clear    480 / 480
        of the stacks' M6 pads only (in the flow)
======= =================================================================== ==============

The free tracks are a bank row's free M6 tracks at the link's step of four,
first beside whole M8 rows and then beside the stacks' pads only, as the
section on the link's tracks explains. Grid L's pins keep clear of the pads
only, so both of its figures count the same tracks.

Grid F was meant to have five straps a group. Pdngen dropped every second
strap when each strap of the group came from its own stripe command, so
``flow/cluster/power.tcl`` now gives each group one command and fails when a
group comes out short.

Each grid was analysed on both nets, spread and lumped, apart from J, which
was analysed spread only. Drop is in percent of 0.7 V. The way figures
exclude the bank's own drop. Top cells and edge rails are the worst points
of the spread analysis. The edge rails are the top's rails at y 140.67 and
194.94 um, the first beyond the ways' halo.

======= ===== =============== =============== ========= ==========
Grid    Net   Ways, spread    Ways, lumped    Top cells Edge rails
======= ===== =============== =============== ========= ==========
route-4 VDD   6.92            17.51           5.65      2.83
route-4 VSS   9.17            13.03           9.70      3.30
E       VDD   3.55            9.50            2.97      1.12
E       VSS   4.81            11.37           5.24      1.51
F       VDD   2.08            8.24            1.84      1.06
F       VSS   2.72            8.83            3.33      1.03
G       VDD   1.73            8.12            1.53      1.07
G       VSS   1.69            7.92            2.40      0.96
H       VDD   1.01            6.29            1.11      0.93
H       VSS   0.99            6.09            1.45      0.72
I       VDD   1.19            6.36            1.25      1.07
I       VSS   1.57            6.21            1.81      0.96
J       VDD   1.19            not run         2.18      1.56
J       VSS   1.56            not run         2.08      1.86
K       VDD   1.19            6.34            1.24      1.07
K       VSS   1.56            6.19            1.79      0.96
======= ===== =============== =============== ========= ==========

Grid E moved VSS's worst point to the north edge of way 6 (4.81% at
y 331.9 um), 44 um beyond the last VSS bump row. The M9 groups of grid F
took both nets' drop above the straps down by about half. The lattice of
grid G brought VSS within 12 um of the north edge and its ways to 1.69%,
but left 2.40% at the link repeaters at the top of the channel between
ways 4 and 6, where the channel's two thin M5 straps of each net run 12 um
beyond the last row. Grid H meets the limit with the widest margin but
leaves only 272 tracks for the link. Grid I puts its rows 17.3 um apart
instead and meets the limit on both nets with 358 tracks. Without the spine
rows (grid J) a clock buffer of the controller at the spine's height rises
to 2.18% on VDD and the edge rails to 1.86% on VSS, so the spine keeps its
two rows.

On grid K the study reads these lines, the spread session first::

    ir_study: 735 bump sites under pads of 16.0 um on VDD
    Percentage drop  : 1.24 %
    ir_study: 735 bump sites under pads of 16.0 um on VDD
    Percentage drop  : 6.34 %
    ir_study: 735 bump sites under pads of 16.0 um on VSS
    Percentage drop  : 1.79 %
    ir_study: 735 bump sites under pads of 16.0 um on VSS
    Percentage drop  : 6.19 %

The tool's worst figure in each spread session is a top cell's (1.24% at
``hold20151`` on the west edge and 1.79% at ``link_repeater1463`` at the
bottom of the channel between ways 5 and 7). With the bank's drop added,
the ways read 1.50% on VDD and 1.80% on VSS, against 2.5%. At the worst VDD
point of grid K the strap sinks next to the stacks read 0.84%, and 0.35%
more falls along the strap.

The grid in the flow
====================

Grid K went into the flow as grid L, with the two changes that the design
review asks for in section "Review of the spread at the spine's region
edges, the setup guard of the clock balance and the power grid for the IR
limit". Case F-11 found that the two rows over the spine cost 125 to 185 of
the spine's M6 tracks, and grid L keeps one row on the spine's centre line,
where route-4's row stood. Case F-12 found that the link's band could not
hold its 288 pins, and in grid L the pins keep clear of the stacks' M6 pads
only, not of whole M8 rows. ``flow/cluster/power_rows.tcl`` places the rows
and the pins' bands, ``flow/cluster/setup.tcl`` holds the settings, and
``flow/cluster/power.tcl`` builds the grid, fails when a stack's M6 pad
stands outside the pins' bands, and writes the bump sites, one line for each
M9 strap under a pad. The check was seen to fail in a scratch rebuild with
``GRID_SET`` of ``stack_pad_height 0.2 stack_clearance 0.0``::

    Error: ir_regrid.tcl, 62 VDD stack M6 pad at y 132.222 to 132.644 um lies outside the pins' keep-out bands

In the table, k runs from 0 to 20 and j from 0 to 6 for grids K and L.
Pdngen's offset places a strap's centre, so route-4's rows, which the
script offset by their lower edge, stood 0.8 um below the bands that the
pins keep clear. The rows of grids K and L stand on their planned centres.

=============================== ============================ ============================ ============================
Item                            Route-4                      Grid K                       Grid L
=============================== ============================ ============================ ============================
Rows of stacks over a bank row  4, 34.6 um apart             8, 17.3 um apart             8, 17.3 um apart
Rows of stacks over the spine   one, at y 165.8 to 169.8 um  2, 28.2 um apart             one, at y 165.3 to 170.3 um
M8 straps of a row              VDD and VSS, 1.6 um wide,    VDD and VSS, 2.0 um wide,    VDD and VSS, 2.0 um wide,
                                0.8 um apart                 1.0 um apart                 1.0 um apart
Stacks from M5 to M8            six rows of cuts             six rows of cuts             six rows of cuts
M9 straps of each net           one of 1.6 um every 50 um    five of 2.0 um, 3 um apart,  five of 2.0 um, 3 um apart,
                                                             every 48 um                  every 48 um
Pads of 16 um                   140 VDD, 120 VSS             147 VDD, 147 VSS             147 VDD, 147 VSS
VDD pad centres (um)            x 38.58 + 50k, y 12.5 + 50j  x 35.36 + 48k, y 11.8 + 48j  x 35.36 + 48k, y 11.8 + 48j
VSS pad centres (um)            x 13.58 + 50k, y 37.5 + 50j  x 11.36 + 48k, y 35.8 + 48j  x 11.36 + 48k, y 35.8 + 48j
Pins keep clear of              each row's M8 straps,        each row's M8 straps,        each stack's M6 pad,
                                and 0.5 um                   and 0.5 um                   and 0.25 um
=============================== ============================ ============================ ============================

Grid L has the same M9 straps and bump sites as grid K. The rebuild on
route-6's database wrote the same ``bump_sites.txt``, and
``scripts/power_sources`` writes the same feed points from it as
``signoff/cluster.power.toml`` holds, so that generated file is unchanged.

The link's tracks
=================

The free tracks above are counted as ``flow/cluster/pins.tcl`` picks the
link's slots, on every fourth M6 track from the bank row's edge at the spine
to 0.5 um inside the core's outer edge. For route-4 and grids E to K the
first figure keeps clear of each row's M8 straps and 0.5 um on either side,
as the pins then did. The second keeps clear only of the stacks' M6 pads,
which are 0.444 um tall and centred on each M8 strap, and 0.25 um on either
side. The study measures the pads in the rebuilt grid. Route-4's counts
were made outside the study, by the same selection on its rows as the
floorplan placed them.

Grid K's pins followed the first count, which left 351 tracks for 288 pins.
``flow/cluster/pins.tcl``, run then in a scratch session on route-4's
database with grid K's rows, placed all 2,660 pins and reported this::

    Link: eastbound 218.320 to 333.776 um, westbound 1.616 to 117.072 um

Those bands reached about 30 um into the banks' logic bands. Grid L's pins
follow the second count. The study's rebuild on route-6's database reads
these lines, the last figure counted with the pins' own bands::

    regrid: north bank row, 539 M6 tracks at step 4, 480 free beside the measured pads, 480 free beside the pins' bands
    regrid: south bank row, 539 M6 tracks at step 4, 481 free beside the measured pads, 481 free beside the pins' bands

The floorplan stage of run grid3 placed all 2,660 pins and reported this::

    Link: eastbound 250.832 to 333.776 um, westbound 1.616 to 84.304 um

Each band is about 83 um high and lies inside the macro band of its row
(250.02 to 334.53 um in the north row, 1.08 to 85.59 um in the south row).
Route-4 had the link at 245.456 to 333.776 um and 1.616 to 85.072 um. Over
each 54 um logic band, three rows of stacks leave 756 of 844 M6 tracks
outside the pins' bands for the spine's wires.

Grid L at global route
======================

Grid K and grid L were each rebuilt by ``ir_regrid.tcl`` on run route-6's
final database and analysed by ``ir_spread.tcl`` on both nets, spread and
lumped, with route-6's sign-off power report (``IR_POWER``). Grid K needs
``GRID_SET`` of ``spine_power_rows 2`` with the committed scripts, and
grid L none. The free tracks are a bank row's free M6 tracks at the link's
step of four, counted as each grid's pins keep clear. Drop is in percent of
0.7 V, and the way figures exclude the bank's own drop.

===== ===== ============ ============ ========= ========== ======================
Grid  Net   Ways, spread Ways, lumped Top cells Edge rails Free M6 tracks a row
===== ===== ============ ============ ========= ========== ======================
K     VDD   1.19         6.34         1.28      0.93       351 of 539
K     VSS   1.56         6.19         1.78      0.88
L     VDD   1.19         6.34         1.54      1.47       480 north, 481 south
L     VSS   1.56         6.19         1.78      1.64
===== ===== ============ ============ ========= ========== ======================

Removing the spine's second row changes nothing at the ways. It raises the
spine's edge rails, now fed from one row about 26 um away, to 1.47% on VDD
(``u_controller/wire5961`` at x 145.1, y 141.2 um is the worst top cell at
1.54%) and 1.64% on VSS. Both stay within 2.5%. Two more spread sessions
on grid L with zero-power probes (``IR_PROBES``) measured the split that the
plan's power section gives::

    VDD  M9 893.36 63.178 0.000%, M8 there 0.001%, M8 879.072 63.178 0.332%, M5 there 0.627%, worst sink 1.189%
    VSS  M9 833.36 25.551 0.538%, M8 850.992 25.551 0.835%, M5 there 1.047%, worst sink 1.560%

Run grid3 built the top from synthesis to global route with grid L and
route-7's flow on 4 threads (``make build/grid3/6_grt.odb
CLUSTER_DIR=build/grid3 THREADS=4`` with the main build's bank database,
SPEF and GDS). Its floorplan stage reported these lines::

    Link: eastbound 250.832 to 333.776 um, westbound 1.616 to 84.304 um
    Power grid: 15650 stack M6 pads inside 34 keep-out bands

The global route reads these lines::

    Global route overflow: 0
    M6             9170840       1993189           21.73%             0 /  0 /  0
    route_global spine: fullest 10 um slice at x 259.1 um uses 89.5% of its M2, M4 and M6 capacity; overflow in the spine 0
    route_global wns   -266.8 ps  tns  -457763.7 ps  hold    -3.0 ps  instances 114431  cell area 16676.4 um2  utilization  80.5%

====================================== ======================= =======================
Figure                                 Route-6                 Grid3
====================================== ======================= =======================
Overflow, all layers                   0                       0
M6 resource and usage                  9,200,229, 21.71%       9,170,840, 21.73%
Spine, fullest 10 um slice             89.4% at x 259.1 um     89.5% at x 259.1 um
Spine M6, west end slice at x 39.1 um  4,387 of 15,228         4,183 of 15,228
Spine M6, slice at x 269.1 um          11,946 of 14,382        12,034 of 14,382
Spine M6, slice at x 509.1 um          5,714 of 14,382         5,991 of 14,382
Spine M6, slice at x 749.1 um          11,480 of 14,382        11,735 of 14,382
Worst setup, placed                    +1.2 ps                 -16.8 ps
Worst setup and hold after the tree    -100.8 ps, -2.4 ps      -73.7 ps, -0.7 ps
Worst setup at global route            -257.6 ps               -266.8 ps
Total negative slack at global route   -532,995 ps             -457,764 ps
Worst hold at global route             -24.1 ps                -3.0 ps
Link, eastbound and westbound          248.4 ps, 238.7 ps      231.4 ps, 238.8 ps
Max slew violations listed             255                     398
====================================== ======================= =======================

No layer overflows, and the spine shows no M6 overflow at its west end or at
the edges between its regions. Its M6 use in each slice stays within about
2 points of route-6's. The spine report counts gcell capacity without the
stacks' pads, so its M6 capacity is the same in both runs.

.. image:: img/cluster_grid3_grt_congestion.png

The timing figures do not measure the grid alone, because run grid3 also
carries route-7's changes to the reset synchronizer, and no run of route-7's
flow went to global route with grid K or route-4's grid. The overall worst
setup path was not identified, since the stage reports only each path
group's worst. The worst group is ``west_chain_far`` at -170.2 ps (route-6
-152.6 ps). The rise in slew violations was not examined.

The check's model
=================

On grid K the study with the ways lumped reads 6.34% on VDD and 6.19% on
VSS at the way nodes, where the spread study reads 1.19% and 1.56%. The
lumped node draws the way's whole current on the straps' middle line,
8.4 to 8.9 um from the rows on either side, through straps of 0.12 um. The rows
stand at equal steps across the bank row, and none stands on the middle
line, because a row there would hide the lumped node's drop without
changing the grid's real drop. The check will therefore still fail on the
ways once the flow builds this grid, with the spread model inside the
limit. Once a run builds the grid and the check confirms its lumped figure,
the pending row of ``cluster:ir`` can give the check's model as the cause.

Running the study
=================

Run both studies from the repository's root. ``ir_regrid.tcl`` reads the
database from ``GRID_ODB``, writes ``grid.odb`` and ``bump_sites.txt`` to
``GRID_OUT`` and takes a grid's changes to ``flow/cluster/setup.tcl`` from
``GRID_SET``, a Tcl list of names and values. ``ir_spread.tcl`` reads
``IR_NET``, ``IR_MODEL`` (``spread`` or ``lumped``), ``IR_ODB``,
``IR_SITES``, ``IR_POWER`` (the sign-off's ``power/instances.tsv``),
``IR_MACROS`` (each macro of the bank's final database as its master and
lower-left corner in um), ``IR_WAY_MW`` (78.38), ``IR_SEGMENTS`` (32),
``IR_OUT`` and ``FLOW_HOME``. Each analysis took about 3 minutes on one
thread.

The grids were built while the settings changed, so each was rebuilt again
with the scripts of grid K and these values of ``GRID_SET``. Every rebuild
gave the same bump sites, stack pads and track counts as the grid analysed.
The committed scripts build grid L, so add ``spine_power_rows 2`` to each
value below that does not set it to rebuild grids E to K. Their pins' bands are then grid L's,
which changes none of the IR figures.

===== ==========================================================================
Grid  ``GRID_SET``
===== ==========================================================================
E     ``m8_strap_spacing 0.8 bank_power_rows 6 m9_group_straps 1
      m9_strap_width 1.6 bump_pitch 50.0 m9_group_offset 12.5
      bump_first_y {VDD 12.5 VSS 37.5}``
F     ``m8_strap_spacing 0.8 bank_power_rows 6 m9_group_straps 3
      m9_strap_spacing 4.0 bump_pitch 50.0 m9_group_offset 12.5
      bump_first_y {VDD 12.5 VSS 37.5}``
G     ``m8_strap_spacing 0.8 bank_power_rows 6``
H     ``m8_strap_spacing 0.8 bank_power_rows 6 m8_pairs 2``
I     ``m8_strap_spacing 0.8``
J     ``m8_strap_spacing 0.8 spine_power_rows 0``
K     none (``spine_power_rows 2`` with the committed scripts)
L     none
===== ==========================================================================

What failed or was not checked
==============================

- Run grid3 went to global route only. No detailed route, DRC, sign-off
  timing or ``ir`` check has seen grid L. Before that run, the flow had not
  run the new grid. No floorplan, placement, route, DRC,
  timing or sign-off has seen it, and every figure here comes from grids
  rebuilt on route-4's database. In each analysis of grid K the solver found
  every shape of the net connected (PSM-0040).
- The sign-off's feed points in ``signoff/cluster.power.toml`` were written
  by ``scripts/power_sources`` from the bump sites of the study's rebuild of
  grid K, which ``flow/cluster/power.tcl`` writes with the same commands.
  Until a run builds the new grid, the check on route-4's database would
  find no M9 strap under many of these sites.
- The M9 straps are 2.0 um wide, the deck's maximum, with 1.0 um between
  straps of a group, its minimum. The M8 straps are 2.0 um wide. None of
  this was checked by DRC.
- The link's wider bands and the spine's two rows of stacks were not routed.
  The global route of the next run must show whether the link and the
  spine's wires still fit.
- The integration guide's bump table still gives route-4's sites, because
  the release's views come from route-4.
- The design review's case F-3 kept rows of stacks off the spine because of
  the spine's M6. Grid K has two rows there, each with stacks 0.444 um tall
  on every top M5 strap, and this change has not been reviewed.
- The spread model spreads the bank's logic power evenly over its logic
  area, and the top's cells draw the power of route-4's sign-off report.
  Current density was not judged.
