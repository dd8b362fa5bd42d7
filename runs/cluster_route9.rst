=========================================================
Cluster top, power grid L and the repair ECO on the route
=========================================================

Run route-9 built the top from a clean folder with power grid L (record
"Cluster top, power grid for the IR limit") and a new stage between the
detailed route and the final stage, which repairs transitions and hold on
the extracted wires of the route. The bank was rebuilt first in the same
folder from the flow of run bank-15, and its whole ``signoff run`` gave
SIGNOFF PASS with the figures of bank-15 (setup +12.7 ps, hold +1.5 ps).
The top ran with ``make cluster THREADS=10`` on ten cores, through the
detailed route on the flow of commit ``6fa8e6a`` and the repair on that of
``3379f71``. The final stage and the sign-off figures below come from the
routed database without the repair, since the repaired database stopped
in the final stage (see below). That final stage ran by hand in a folder
of its own, with the routed database in place of the repaired one::

    make bank
    make cluster THREADS=10

Changes
=======

- Repair ECO on the route (``flow/cluster/route_repair.tcl``, stage
  ``6_repair``). A session of its own extracts the routed database, since
  extraction rewrites the wires of the database in its session. The ECO
  then reads the routed database with those parasitics at SS and FF, with
  the scan enable free so that both modes are timed for hold. It opens an
  incremental global route, repairs transitions and capacitance on the
  nets of the case analysis ports too, and puts ``HB4xp67`` hold cells at
  each register or way input pin that misses hold by less than 10 ps, up
  to six a pin, while the pin's setup slack stays above 10 ps. A cell that
  takes setup below that is taken out again. The ECO places each new or
  resized cell on the free sites nearest its pin, row by row, without the
  legalizer, which in an earlier study failed on the unit regions with the
  other cells locked and moved thousands of routed cells with them free.
  It then destroys the wires of every net of a new or resized cell, closes
  the incremental global route and routes in detail.
- The clock stage's search for hold pins to mend asked for paths within
  ``45e-12`` ps, since it gave the margin in seconds where the timer takes
  ps, so it only ever found pins that missed hold. This run uses the margin
  in ps. Its loop still converts the pins' slack from seconds although
  ``get_property`` gives ps, which makes every slack 1e12 times too large,
  so the loop mends only pins with negative slack and stops once a pin's
  slack is positive. The global route came out exactly as run grid3's
  (setup -266.8 ps, hold -3.0 ps), which shows that the search change
  made no difference. The loop is corrected after this run.
- Flat timing counts the port budgets from the reference pins that the top
  alone gives with the ways' timing views. A session of the top alone
  finds them at each corner before each flat session, and the constraints
  take them when flat timing names them in ``flat_reference_pins``.

Results
=======

.. image:: img/cluster_route9_final.png
   :alt: Route-9 after the final stage, on the routed database without the repair

.. image:: img/cluster_route9_grt_congestion.png
   :alt: Route-9's routing congestion after global route

Synthesis to global route came out exactly as run grid3's. Global routing
left no overflow, with the fullest 10 um slice of the spine at 89.5% of its
M2, M4 and M6. The detailed route ended its 20 passes with one violation,
an M2 spacing between ``net11875`` and the abstract of ``u_way3`` at
x 278.2 um, y 133.2 um, and two reroute rounds of about 23 minutes each
left it there. The stages took 2,420 s for the clock tree, 620 s for
global routing and 8,006 s for the detailed route on ten threads, and
1,298 s for the final stage on five.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-7
     - Route-9
   * - Setup after the tree (ps)
     - -107.8
     - -73.7
   * - Setup at global route (ps)
     - -278.1
     - -266.8
   * - Hold at global route (ps)
     - -9.3
     - -3.0
   * - Router violations after the detailed route
     - 0
     - 1
   * - Setup on the extracted route, before the Vt ECO (ps)
     - not read
     - -278.3
   * - Setup after the final stage (ps)
     - -145.7
     - -149.2
   * - TNS after the final stage (ps)
     - -158,075
     - -242,563
   * - Hold after the final stage, FF (ps)
     - -48.7
     - -7.2
   * - Sign-off setup, SS func (ps)
     - -151.2
     - -162.5
   * - Sign-off hold, FF, both modes (ps)
     - -48.7 (705 endpoints)
     - -7.2 (15 endpoints)
   * - Sign-off hold, SS and TT
     - -40.2 and -46.5 ps
     - met
   * - Transition misses at SS (pins)
     - 986
     - 892

The sign-off run (``signoff run --only slack,clocks,electrical`` on a
configuration that points at the folder of the final stage) gave::

    fail setup/func/SS: -0.1625 ns (at least 0), u_way6/dout_dir to u_way7/din_beat[331]; 5965 of 31941 endpoints miss, by 289.2 ns in all
    fail hold/func/FF: -0.007232 ns (at least 0), u_controller/mrsp_hdr[7]_reg/QN to u_controller/u_egress.store_q[6][253]_reg/SI; 15 of 32181 endpoints miss
    fail hold/shift/FF: -0.007232 ns (at least 0), same path; 15 of 46585 endpoints miss
    fail slew/func/SS: 892 pins over; worst u_link/wb_out[197]_reg/D 0.5535 ns (at most 0.32), link_repeater695/A 0.5426 ns
    fail slew/func/FF: 285 pins over; worst u_controller/u_egress.store_q[0][117]_reg/SE 0.5591 ns

Hold met at SS and TT, and at FF it missed only on 15 scan input pins in
the controller. The ``memif`` tap, which route-7's routed clock moved late,
came out 4.5 ps before the registers' mean at SS and 4.6 ps at FF. The
worst transitions are now the link's: the westbound output stage and the
repeater before it. The clock check had not ended when the run was
recorded.

The clock balance's first round brought every tap within 2.4 ps of the mean
at SS and took TNS from -242,563 to -231,566 ps, with worst setup and hold
unchanged. It cost the westbound link at 0.952 ns 6.8 ps (from +3.6 to
-3.2 ps), so the guard undid it, the column taps' one swap too::

    Balance round 1: costs link, so its 48 swaps of the level taps are undone
    Balance result: tap level0       973.9 ps,  +74.4 ps from the mean at ss,  +25.3 ps at ff
    Balance result: tap level3       951.3 ps,  +51.9 ps from the mean at ss,   +1.0 ps at ff

Repair ECO
==========

The repair ran twice on the routed database. The first stopped at the
placement check, since it had put seven resized members of the controller's
and the register port's regions outside them (DPL-0033). The second kept
them in their regions and reached a clean route::

    route_repair_start wns   -278.3 ps  tns  -649139.0 ps  hold    -7.2 ps  instances 114431
    Route repair: 250 cells for transitions and capacitance
    Route repair: 149 pins and 0 ports within 10 ps
    Route repair: 147 pins mended with 147 HB4xp67_ASAP7_75t_L cells, 1 cells taken out for setup
    Route repair: placed 427 cells, mean distance 0.93 um, largest 59.00 um
    route_repair_placed wns   -278.3 ps  tns  -601437.9 ps  hold     8.1 ps  instances 114828
    Route repair: 878 nets to route
    Route repair violations: 0

Transition repair found 294 nets over the limit on the extracted wires and
added 250 buffers and resized 30 cells. The detailed route of the 878
changed nets took four passes (9,820, then 1, 1 and 0 violations) and also
cleared the detailed route's own violation at ``u_way3``. The stage took
2,551 s on ten threads.

The final stage then stopped at once with DPL-0050, no filler for RVTN.
The script repaired transitions before it applied the flow's dont-use list,
so repair used RVT cells, and the fill has only LVT fillers. Commit
``5b8060a`` applies the list first.

A final stage by hand on the repaired database, with the two RVT fillers
added to the fill for this one run, gave these figures in the flow's own
timing (extracted wires, SS and FF, both modes)::

    Balance result: setup -147.1 ps, TNS -200178.3 ps, hold 6.9 ps at 1000 ps
    Balance result: setup -195.1 ps, TNS -486000.2 ps, link eastbound 15.4 ps and westbound 1.3 ps at 952 ps
    final        wns   -147.1 ps  tns  -200178.3 ps  hold     6.9 ps  instances 2215761  cell area 16725.4 um2

Against the final stage without the repair, hold went from -7.2 to +6.9 ps,
setup from -149.2 to -147.1 ps and TNS from -242,563 to -200,178 ps. No
sign-off, transition count or GDS was made of this database.

Sign-off of the repaired database
=================================

The sign-off checks of slack and electrical ran on the repaired database
after the final stage by hand, in ``signoff run --only slack,electrical``
on a configuration that points at that folder. They took 1,761 s on four
cores::

    fail setup/func/SS: -0.16239 ns (at least 0), u_way6/dout_dir to u_way7/din_beat[331]; 5342 of 31941 endpoints miss, by 237.6 ns in all
    fail slew/func/SS: 311 pins over; worst u_link/wb_out[197]_reg/D 0.5535 ns (at most 0.32), link_repeater695/A 0.5426 ns (at most 0.32)
    fail slew/func/TT: 216 pins over; worst u_link/wb_out[197]_reg/D 0.5384 ns (at most 0.32), link_repeater695/A 0.5282 ns (at most 0.32)
    fail slew/func/FF: 198 pins over; worst u_link/wb_out[197]_reg/D 0.5306 ns (at most 0.32), link_repeater695/A 0.5217 ns (at most 0.32)
    figures: period_ns=1 setup_slack_ns=-0.16239 hold_slack_ns=0.008401

Hold passes in both modes at every corner. The repair took the transition
misses at SS from 892 to 311 pins and the failing setup endpoints from
5,965 to 5,342, and left worst setup where it was.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Routed database
     - Repaired database
   * - Setup, SS func (ps)
     - -162.5
     - -162.4
   * - Failing setup endpoints
     - 5,965
     - 5,342
   * - Setup TNS (ns)
     - -289.2
     - -237.6
   * - Hold, worst of every mode and corner (ps)
     - -7.2
     - +8.4
   * - Transition misses at SS, TT and FF (pins)
     - 892, 326, 285
     - 311, 216, 198

The repair keeps the link's spans as they are, and 190 of the 311 misses
at SS lie on them, 124 at repeater inputs and 66 at the second stages' D
pins. Every one is on an end span. Each bit's repeaters stand in the three
channels and beside its first stage, so the end spans run 268 um across the
controller column and way 0, and 252 um across way 3 and the memif column,
where the spans between channels run 238 um and stay within the limit.
Commit ``b6b6556`` puts the end repeaters just outside the outer ways, one
more for each bit at the second stage's end, so that the longest span is
238.9 um at placement. The other misses are scan enable pins in the spine
and the egress buffer (47 pins) and ``u_memif/wait_way_q`` (20 pins).

The worst path starts at way 6's clock pin at 636 ps. The way's view gives
500 ps from its clock to ``dout_dir``, and the spine takes 769 ps from
there to way 7's ``din_beat[331]``, through the buffer tree of the
direction select (``u_spine/_07412_`` to ``_10599_``, 493 ps) and a
130 ps wire buffer.

Flat timing
-----------

Flat timing on the repaired netlists first read -107.3 ps of setup, with
every clock ideal. The constraints propagate the clocks inside
``at_mean_arrival``, which they skip once flat timing names its reference
pins (commit ``f1f7df4``). Commit ``32602ca`` propagates the clocks in the
flat session and fails any session with a clock left ideal. With the
earlier script, the new check reads::

    func   slow  setup    -107.3 ps  tns     -40371.2 ps  hold      38.3 ps  fail ( 0 of 2 clocks propagated, or a path with an ideal clock; negative setup slack;)

With the clocks propagated, ``scripts/flat_timing`` on the repaired
netlists gives::

    func   slow  setup    -178.1 ps  tns    -264707.2 ps  hold      25.0 ps  fail ( negative setup slack;)
    shift  slow  setup     283.1 ps  tns          0.0 ps  hold      32.6 ps  pass
    func   fast  setup     112.4 ps  tns          0.0 ps  hold       2.1 ps  pass
    shift  fast  setup     442.0 ps  tns          0.0 ps  hold       8.3 ps  pass

The worst flat path is sign-off's worst path, from ``u_way6/dout_dir_reg``
to ``u_way7/din_q[331]_reg``. Flat timing reads setup 15.7 ps worse than
sign-off with the ways' views, and hold met in both modes.

Clocks
------

``signoff run --only clocks`` on the repaired database, whose final stage
kept the clock balance's 46 swaps, took 5,192 s on two cores::

    fail port_skew/func/SS/clk: 0.076405 ns (at most 0.05), u_controller/u_tracker.tag_q[136]_reg/CLK at 0.8227, mean 0.8991; 47 of 5484 port registers over
    fail slew/func/TT: 124.65 ps (at most 60), u_spine/bank_way_en[5]_reg/CLK; 23 of 14353 pins over
    fail port_skew/func/TT/clk: 0.058055 ns (at most 0.05), u_controller/u_tracker.tag_q[136]_reg/CLK at 0.6586, mean 0.7166; 42 of 5484 port registers over

The taps stand within 3.3 ps of the registers' mean at SS, so the port
registers that miss sit early inside the controller's tap, 76.4 ps before
the mean. Port skew passes at FF. The clock slew misses at the clock pins of
the spine's way enable flops, which stand at the ways' pins away from their
tap's leaves.

IR drop of grid L
-----------------

``signoff run --only ir`` on the routed database without the repair, which
has the same grid, took 1,680 s::

    fail drop/VDD: 6.3614 % (at most 2.5), 44.5 mV at u_way2 (392.148, 265.545)
    fail drop/VSS: 6.1876 % (at most 2.5), 43.3 mV at u_way7 (868.212, 70.072)

Each worst point is a way's centre. The check's voltage file holds one node
for each way, on M1 at its centre (``u_way2,VDD,M1,392.1480,265.5450``), and
its script gives each way its whole 78.38 mW there. The way's abstract
carries 52 VDD and 53 VSS straps on M5 over its full height, and the top's
grid meets the way only at those straps. ``flow/studies/ir_spread.tcl``
reproduces the check's figures with each way lumped, and with each way's
current spread over 32 segments of each strap it reads:

.. list-table::
   :header-rows: 1

   * - Net
     - Check, ways lumped
     - Study, ways lumped
     - Study, spread, at the ways
     - Study, spread, worst top cell
   * - VDD
     - 6.36%
     - 6.36%
     - 1.19%
     - 1.69% (``u_controller/wire6254``)
   * - VSS
     - 6.19%
     - 6.19%
     - 1.56%
     - 1.84% (``link_repeater1387``)

With the bank's own drop of 0.31% added at the ways, the spread analysis
gives 1.50% on VDD and 1.87% on VSS there, and every point stays within
2.5%. The study took the cells' power from the check's own script and the
macros' places from the bank's final database. The pending row
``cluster:ir`` now gives the check's model of a hardened block as its
cause.

``scripts/ir_spread`` (``make ir-spread``) now runs this analysis on both
nets as the stand-in check, adds the bank's drop at the ways and fails
above 2.5%. On this database, with the cells' power as above, it reads::

    VDD  ways   1.190% (with the bank's 0.31%: 1.500%)  top cells   1.691% at u_controller/wire6254  pass
    VSS  ways   1.564% (with the bank's 0.31%: 1.874%)  top cells   1.841% at link_repeater1387  pass
    IR SPREAD PASS

With the ways lumped, as the check models them, it fails::

    VDD  ways   6.363% (with the bank's 0.31%: 6.673%)  top cells   1.673% at u_controller/wire6254  fail (drop over 2.5%;)
    IR SPREAD FAIL

What failed or went unchecked
=============================

Setup misses at sign-off by 162.5 ps, 11.3 ps more than route-7's, on a way
to way path through the west chain, and by 162.4 ps after the repair. Hold
misses by 7.2 ps on 15 scan input pins at FF on the routed database and
passes on the repaired one, whose final stage ran by hand with RVT fillers.
Transitions miss on 892 pins at SS, and on 311 after the repair. The IR
check fails on its lumped model of the ways. The stand-in check has not yet
read a power report of the sign-off's own, since no whole ``signoff run``
of this database was made. The clock check misses port skew at SS and TT
and clock slew at TT. DRC was not run to its end, and no GDS was written
of the repaired database. The scan simulations and the level figures were not run on this
run. The clock stage's hold pin loop was corrected after this run (commit
``28d6753``), and run route-10 is the first to use it.
