====================================================
Cluster top, spine regions spread at their edges
====================================================

Run route-6 builds the top from synthesis with the spine regions of run
route-5, two changes that follow from route-5's results, and the views of
run bank-15. It used ``THREADS=5`` on 5 cores up to the global route and
``THREADS=8`` on 8 cores from the detailed route on, with its own build
folder (``make CLUSTER_DIR=build/cluster6``).

Why route-5's detailed route did not converge
=============================================

Route-5's detailed route was stopped with 1,646 violations and left no
report of them. Its first five passes were run again from its global route
database on the same 8 threads, with ``-droute_end_iter 4`` and the
violation report written. They reproduced the run's count after pass 4
exactly (2,921), and every violation lay at one of two edges between the
spine's level columns::

    types: Lef58EolKeepOut 1,381, Short 787, Lef58SpacingEndOfLine 333, Metal Spacing 233, Lef58CutSpacingTable 154, Cut Short 33
    layers: M2 1,401, M3 617, M4 565, M5 121, V3 107, V4 44, M6 30, V2 29
    x (10 um bins): 270 1,707, 740 960, 750 155, 260 77, 280 15, 760 6, 510 1

The edge between levels 0 and 1 lies at x 272.2 um and that between levels
2 and 3 at x 749.8 um. A count of the spine's cells in 2 um slices of the
global route database shows why. Each level's chain cells are drawn to the
neighbouring level, and the fence holds them at its edge, so up to 489
cells with 3,001 pins stood in one 2 um slice at x 272, where route-4 had
at most 131 cells and 712 pins in any slice there. The placer's density
target of 0.60 holds for the whole core, so a column that is 3% full still
packs its cells at an edge. Per-instance padding does not reach the global
placer in this OpenROAD (the placed area stayed the same), and its
routability mode inflated the spine's cells by 5 to 18%, which left the
piles as they were.

Changes
=======

- Spread at the edges: after global placement, the placement step gives
  the spine cells within 10 um of an edge between two spine regions even
  distances from that edge over 30 um, in their order, and legalization
  settles them (``spread_spine_edges`` in
  ``flow/cluster/spine_regions.tcl``). On route-5's scan database the
  fullest 2 um slice at the edges fell from 594 to 195 cells after global
  placement.
- Scan exceptions: in the functional mode, the constraints drop the setup
  check through the ways' ``scan_in`` and ``scan_out`` pins, which
  ``scripts/scan_exceptions`` proves carry no functional data there. At
  route-5's global route the worst path was way 7's scan output at the
  west edge (-273.5 ps). With the exceptions the same database reads
  -255.5 ps.
