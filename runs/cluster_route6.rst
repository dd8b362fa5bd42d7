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
- Clock balance guard: the final stage's balance of the clock taps by Vt
  now undoes a round that costs setup, and stops. In this run the first
  round pulled the level-0 and level-3 taps, each 55 ps later than the
  registers' mean, to within 4 ps of it, and took the worst path from
  -223.6 to -259.5 ps with hold unchanged (-7.8 ps). That path ends at
  level 3, whose late tap had given it useful skew. The final stage ran
  first without the guard and again with it, on the same routed database.
  A third run of the final stage, after the guard learned to weigh worst
  hold as well (commit ``b6dbdd4``), gave the same figures and swaps, and
  the sign-off figures below come from the second.

Stage times
===========

========= ========= ===== ======= ======= ============ ========= =======
Synthesis Floorplan Scan  Place   Clock   Global route Detailed  Final
                                  tree                 route
========= ========= ===== ======= ======= ============ ========= =======
50 s      178 s     9 s   348 s   2,257 s 555 s        3,100 s   631 s
========= ========= ===== ======= ======= ============ ========= =======

The stages up to the global route ran on 5 threads, the detailed route and
the final stage on 8.

Results
=======

=============================== ============== ============== ==============
Figure                          route-4        route-5        route-6
=============================== ============== ============== ==============
Placement, setup                -24.1 ps       -7.1 ps        +1.2 ps
Clock stage, setup (estimate)   -60.6 ps       -108.2 ps      -100.8 ps
Instances after the clock stage 112,894        114,596        114,436
Global route overflow           0              0              0
Global route, setup             -418.0 ps      -273.5 ps      -257.6 ps
Global route, TNS               -955,198 ps    -531,440 ps    -532,995 ps
Global route, hold              -14.1 ps       -27.1 ps       -24.1 ps
Global route, slew violators    1,123          280            255
Spine's fullest 10 um slice     81.3%          88.4%          89.4%
Detailed route, violations      0 after 9      1,646 after 10 0 after 9
                                passes         passes,        passes
                                               stopped
Final stage, setup              -346.0 ps      not reached    -223.6 ps
Final stage, TNS                -668,461 ps    not reached    -216,548 ps
Final stage, hold               -7.8 ps        not reached    -7.8 ps
=============================== ============== ============== ==============

Route-5's figures at global route include the scan paths, which the
functional mode now leaves out of setup. With the exceptions its global
route reads -255.5 ps, so the spread costs about 2 ps of setup at global
route. The fullest 10 um slice of the spine stays as full, since the same
wires cross it. What the spread changes is the pin density at the edges.
On the global route database the fullest 2 um slice there holds 208 cells
and 1,179 pins, against 489 and 3,001 in route-5.

.. image:: img/cluster_route6_grt_congestion.png

The congestion picture no longer shows the dark lines of route-5 at the
edges between levels 0 and 1 and between levels 2 and 3.

The detailed route's violation counts after each pass:

===== ========== ========== ==========
Pass  route-4    route-5    route-6
===== ========== ========== ==========
0     28,385     30,860     33,311
1     7,145      10,878     6,414
2     5,483      10,316     5,093
3     609        3,912      343
4     99         2,921      79
5     28         2,375      7
6     9          2,036      1
7     7          1,915      1
8     7          1,724      0
9     0          1,646
===== ========== ========== ==========

No antenna violation was found (``Found 0 net violations``).

The final stage swapped 2,965 data path cells to SLVT by its timing ECO
and kept 93 clock network cells at LVT, which took setup from -163.8 ps
with those clock cells swapped to -223.6 ps without them. The worst paths
after the final stage, in ps::

    u_clk_reset_sync.u_second -> u_spine/bank_way_en[6]_reg   -223.6
    u_clk_reset_sync.u_second -> u_spine/bank_way_en[7]_reg   -212.2
    u_clk_reset_sync.u_second -> u_spine/bank_rst_n[6]_reg    -193.1
    u_controller/op[52]_reg -> u_way2 (cmd_op)                 -145.3
    u_way2 -> u_way1 (din_beat)                                -145.1

The three worst carry the clock domain's synchronous reset from its
synchronizer at the west edge to the last reset and enable flops of ways 6
and 7 at the east end, about 800 um in one cycle through three BUFx24
repeaters of 150 to 175 ps each. The named paths at the final stage:

================ ======== ========
Path             route-4  route-6
================ ======== ========
issue_loop       -122.7   -63.8
status_far       -129.4   +151.3
status_grant     -68.1    -72.1
west_chain_far   -50.9    -30.4
west_chain_near  -294.1   -136.9
east_chain_near  -79.5    +41.1
east_chain_far   -207.5   -52.8
link_eastbound   -78.6    -66.1
link_westbound   -42.8    +147.0
scan_way_in      -138.9   not timed
scan_way_out     -189.3   not timed
================ ======== ========

.. image:: img/cluster_route6_final.png

Sign-off and the project's checks
=================================

``signoff run --only slack,clocks,electrical,ir`` and ``--only drc`` ran on
the final database and GDS of this run, with a copy of
``signoff/cluster.toml`` whose files point at ``build/cluster6``. The
timing lines::

    fail setup/func/SS: -0.2236 ns (at least 0), u_clk_reset_sync.u_second/QN to u_spine/bank_way_en[6]_reg/D; 5410 of 31941 endpoints miss, by 252.7 ns in all
    fail setup/func/TT: -0.06663 ns (at least 0), u_clk_reset_sync.u_second/QN to u_spine/bank_way_en[6]_reg/D; 3 of 31941 endpoints miss, by 0.1648 ns in all
    fail hold/func/TT: -0.002592 ns (at least 0), u_controller/u_promote_table.hit_way_q[12]_reg/QN to u_controller/u_egress.store_q[1][165]_reg/SI; 1 of 32181 endpoints miss, by 0.002592 ns in all
    fail hold/func/FF: -0.007876 ns (at least 0), mreq_hdr[11] to u_controller/u_tracker.depend_slot_new_q[4]_reg/D; 15 of 32181 endpoints miss, by 0.05436 ns in all
    fail slew/func/SS: 858 pins over; worst link_repeater467/A 0.5603 ns (at most 0.32), link_repeater699/A 0.5565 ns (at most 0.32)

The clock, IR and DRC lines::

    fail port_skew/func/SS/clk: 0.06415 ns (at most 0.05), u_controller/request_ids[80]_reg/CLK at 0.849, mean 0.9132; 251 of 5479 port registers over
    fail slew/func/TT: 122.47 ps (at most 60), u_spine/bank_rst_n[4]_reg/CLK; 57 of 14353 pins over
    fail drop/VDD: 17.518 % (at most 2.5), 123 mV at u_way5 (630.18, 70.065)
    fail drop/VSS: 13.146 % (at most 2.5), 92 mV at u_way3 (392.148, 70.072)
    PASS  drc          3 of 3 items passed, 3820 s

The shift mode reads the same hold misses, and setup passes at FF in both
modes.

=============================== ====================== ======================
Check                           route-4                route-6
=============================== ====================== ======================
Setup at SS                     -358.8 ps, 6,124       -223.6 ps, 5,410
                                endpoints              endpoints
Setup at TT                     -141.8 ps, 313         -66.6 ps, 3 endpoints
                                endpoints
Setup at FF                     -20.7 ps, 1 endpoint   met
Hold at FF                      -8.0 ps, 27 endpoints  -7.9 ps, 15 endpoints
Hold at TT                      met                    -2.6 ps, 1 endpoint
Pins over 320 ps at SS          2,174                  858
Pins over capacitance limits    1                      0
Port registers from the mean,   79.7 ps, 46 over       64.2 ps, 251 over
SS
Port registers from the mean,   58.1 ps, 36 over       met
TT
Clock slew at TT                137.3 ps, 192 pins     122.5 ps, 57 pins
IR drop, VDD and VSS            17.5% and 13.1%        17.5% and 13.1%
DRC, judged markers             none                   none
Flat setup, func at SS          -349.7 ps              -223.6 ps
Flat hold, func at FF           -8.8 ps                -17.3 ps
Flat hold, shift at FF          -8.0 ps                -7.9 ps
=============================== ====================== ======================

The endpoint count drops from 32,181 to 31,941 in setup, since the
functional mode no longer times setup through the ways' scan pins. The
worst transitions are now at the inputs of link repeaters, and no longer
at the scan enable pins in ``u_regs``. Flat timing reads a hold miss of
-17.3 ps at FF in the functional mode, from ``mreq_hdr[11]`` to the same
tracker register that sign-off names, where the block's own views give
-7.9 ps. That difference was not traced.

``scripts/scan_exceptions`` passes on this run's final netlist with bank-15
(80 way output pins, 80 output stages, 80 input stages, no fault), and the
scan shift simulation passes all 106 chains. ``make figures`` counts 99,108
cells with 2,965 SLVT (3.0%) and a cell area of 16,227.6 um2 on the
unchanged die of 337,866.0 um2.

ECO round at 0.952 ns
=====================

``make cluster-eco`` with ``CLUSTER_ECO_BASE=build/cluster6`` ran the ECO
round of the 1.05 GHz revision on this run's final database, on its pinned
3 threads::

    start      func  ss wns  -271.6 ps  tns -475368.8 ps  hold    1.3 ps  failing endpoints  7133
    swapped    func  ss wns  -271.6 ps  tns -410072.5 ps  hold    1.3 ps  failing endpoints  6725
    touched      2000 of 99116 instances, 2.02% against 3.0%

The round's 2,000 swaps leave the worst path as it was, since the reset
path from ``u_clk_reset_sync.u_second`` to way 6's enable flop is already
all SLVT after the final stage. No sign-off ran on the ECO database.

The ports' spread at SS grew from 46 to 251 registers over the limit, since
the final stage kept the taps as the clock stage left them. The drop is that
of route-4, since the grid is the same. The record "Cluster top, power grid
for the IR limit" designs a grid for the next run.

What failed or was not checked
==============================

- The top misses setup by 223.6 ps at sign-off. The three worst paths are
  the synchronous reset's path to ways 6 and 7, which the specification
  does not pipeline, and the next ones miss by about 145 ps.
- Hold misses by 7.9 ps at FF on 15 endpoints and by 2.6 ps at TT on one,
  and flat timing reads -17.3 ps at FF, a gap that was not traced.
- Port skew, clock slew, transitions and IR drop miss their limits.
- The guard of the clock balance was judged on worst setup alone. It leaves
  the level taps 55 ps late and raises the total negative slack from
  -170,776 to -216,548 ps in the flow.
- No whole ``signoff run`` was made. The ECO database of run cluster-eco-3
  has no sign-off run and no hand-off views.
- The stages up to the global route ran on 5 threads, where ``make
  cluster`` takes ``THREADS`` from its caller. A rebuild on another thread
  count may differ.
