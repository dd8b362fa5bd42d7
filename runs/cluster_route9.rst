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

What failed or went unchecked
=============================

Setup misses at sign-off by 162.5 ps, 11.3 ps more than route-7's, on a way
to way path through the west chain. Hold misses by 7.2 ps on 15 scan input
pins at FF, which the repair mends on estimates but which no sign-off has
read. Transitions miss on 892 pins at SS. The clock, IR and DRC checks were
not run to their end on this run, so grid L still has no signed-off IR
figure. Flat timing, the scan simulations and the level figures were not
run on it. The new flat timing reference step has not run, since it needs
the final netlists and this session had no time left after the final stage.
The clock stage's hold pin loop was corrected after this run (commit
``28d6753``), and no run has used the correction yet.
