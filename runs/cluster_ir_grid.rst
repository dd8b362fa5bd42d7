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
VDD and 13.03% on VSS, within 0.12 points of the check. The flow has not
run the new grid yet, and the check was not run on it.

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
Grid K is the one committed. Every grid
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
K       I with 1.0 um between the M8 straps of a row (committed)            351 / 480
======= =================================================================== ==============

The free tracks are a bank row's free M6 tracks at the link's step of four,
first beside whole M8 rows and then beside the stacks' pads only, as the
section on the link's tracks explains.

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

Grid K is now the flow's grid. ``flow/cluster/power_rows.tcl`` places its
rows, ``flow/cluster/setup.tcl`` holds its settings, and
``flow/cluster/power.tcl`` builds it and writes the bump sites, one line for
each M9 strap under a pad. In the table, k runs from 0 to 20 and j from 0
to 6 for grid K. Pdngen's offset places a strap's centre, so route-4's rows,
which the script offset by their lower edge, stood 0.8 um below the bands
that the pins keep clear. Grid K's rows stand on their planned centres.

=============================== ============================ ============================
Item                            Route-4                      Grid K
=============================== ============================ ============================
Rows of stacks over a bank row  4, 34.6 um apart             8, 17.3 um apart
Rows of stacks over the spine   one, at y 165.8 to 169.8 um  2, 28.2 um apart
M8 straps of a row              VDD and VSS, 1.6 um wide,    VDD and VSS, 2.0 um wide,
                                0.8 um apart                 1.0 um apart
Stacks from M5 to M8            six rows of cuts             six rows of cuts
M9 straps of each net           one of 1.6 um every 50 um    five of 2.0 um, 3 um apart,
                                                             every 48 um
Pads of 16 um                   140 VDD, 120 VSS             147 VDD, 147 VSS
VDD pad centres (um)            x 38.58 + 50k, y 12.5 + 50j  x 35.36 + 48k, y 11.8 + 48j
VSS pad centres (um)            x 13.58 + 50k, y 37.5 + 50j  x 11.36 + 48k, y 35.8 + 48j
=============================== ============================ ============================

The link's tracks
=================

The free tracks above are counted as ``flow/cluster/pins.tcl`` picks the
link's slots, on every fourth M6 track from the bank row's edge at the spine
to 0.5 um inside the core's outer edge. The first figure keeps clear of each
row's M8 straps and 0.5 um on either side, as the pins do. The second keeps
clear only of the stacks' M6 pads, which are 0.444 um tall and centred on
each M8 strap, and 0.25 um on either side. The study measures the pads in
the rebuilt grid. The pins follow the first count, which leaves 351 tracks
on grid K for 288 pins. Route-4's counts were made outside the study, by
the same selection on its rows as the floorplan placed them.

``flow/cluster/pins.tcl``, run in a scratch session on route-4's database
with grid K's rows, places all 2,660 pins and reports this::

    Link: eastbound 218.320 to 333.776 um, westbound 1.616 to 117.072 um

Route-4 had the link at 245.456 to 333.776 um and 1.616 to 85.072 um. The
bands now reach about 30 um into the banks' logic bands, where the spine's
wires may also use M6.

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
with the committed scripts and these values of ``GRID_SET``. Every rebuild
gave the same bump sites, stack pads and track counts as the grid analysed.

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
K     none
===== ==========================================================================

What failed or was not checked
==============================

- The flow has not run the new grid. No floorplan, placement, route, DRC,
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
