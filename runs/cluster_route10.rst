===============================================
Cluster top, link end repeaters and hold cells
===============================================

Run route-10 built the top with ``make cluster THREADS=10`` from synthesis
to GDS on the flow of commit ``b6b6556``, with the bank of run bank-15 in
the same folder. It is the first run in which the flow's own final stage
reads the repaired database, and the first with the clock stage's hold pin
loop in ps (commit ``28d6753``). It also puts each link bit's repeaters
just outside the outer ways at both ends (commit ``b6b6556``), where
route-9 had one beside the first stage and none at the second stage's end.
The sign-off checks of slack and electrical ran on its final database::

    make cluster THREADS=10
    signoff run -j 10 --only slack,electrical --out build/signoff/cluster-route10 signoff/cluster.toml

Results
=======

.. image:: img/cluster_route10_final.png
   :alt: Route-10 after the final stage

.. image:: img/cluster_route10_grt_congestion.png
   :alt: Route-10's routing congestion after global route

Placement came out at route-9's worst setup slack, with every span of the
link 238.9 um at most. The clock stage's hold pin loop, now in ps, mended
4,243 register inputs with 4,867 ``HB4xp67`` cells, where route-9's loop
mended only pins with negative hold. It skips a pin whose setup slack is
under twice the setup margin, so hold stood at -36.4 ps after the tree.
Global routing left no overflow, and the fullest 10 um slice of the spine
used 89.2% of its M2, M4 and M6. The detailed route ended without a
violation after nine passes (35,967, 6,563, 5,173, 333, 105, 36, 3, 3 and
0 violations). The repair ECO added 279 cells for transitions and mended
one hold pin. Of the nine pins within its 10 ps hold margin, the others
had no setup to spare. The ECO's route of 607 nets ended with 0
violations. In the final stage the clock balance's first round brought
every tap within 6 ps of the mean at SS, but cost setup and hold, so the
guard undid it and level 0's tap stayed 79.4 ps late::

    Balance round 1: costs setup, eco_setup, hold, shift_hold, so its 43 swaps of the level taps are undone
    final        wns   -164.9 ps  tns  -231727.4 ps  hold   -16.8 ps  instances 2200586  cell area 17294.6 um2  utilization  80.7%
    final      link_eastbound   slack    -63.8 ps  u_link/eb_stage_west[154]_reg/QN -> u_link/eb_out[154]_reg/D

Sign-off read::

    fail setup/func/SS: -0.17773 ns (at least 0), u_way3/dout_beat[337] to u_way1/din_beat[70]; 6618 of 31941 endpoints miss, by 278.8 ns in all
    fail setup/func/TT: -0.007042 ns (at least 0), way_reset_release_reg/QN to u_spine/bank_rst_n[6]_reg/D; 1 of 31941 endpoints miss
    fail hold/func/FF: -0.019003 ns (at least 0), fill_hdr[5] to u_memif/complete_tag_q[1]_reg/D; 4 of 32181 endpoints miss
    fail slew/func/SS: 171 pins over; worst wire17606/A 0.6851 ns (at most 0.32), u_spine/inject_armed_near[5]_reg/SE 0.6491 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-9, repaired, final stage by hand
     - Route-10
   * - Setup after placement (ps)
     - -16.8
     - -16.8
   * - Setup and hold after the tree (ps)
     - -73.7 and -0.7
     - -90.8 and -36.4
   * - Setup and hold at global route (ps)
     - -266.8 and -3.0
     - -250.1 and -13.8
   * - Failing endpoints and cells on their paths at 952 ps, global route
     - 8,162 and 18,041 (15.8%)
     - 9,216 and 23,049 (19.4% of 118,992)
   * - Detailed route
     - 1 violation, 0 after the repair
     - 0 violations
   * - Setup, TNS and hold after the final stage (ps)
     - -147.1, -200,178 and +6.9
     - -164.9, -231,727 and -16.8
   * - Link eastbound at 1.0 GHz after the final stage (ps)
     - +63.4
     - -63.8
   * - Sign-off setup, SS func (ps)
     - -162.4 (5,342 endpoints)
     - -177.7 (6,618 endpoints)
   * - Sign-off hold, worst (ps)
     - +8.4
     - -19.0 at FF on 4 endpoints
   * - Transition misses at SS, TT and FF (pins)
     - 311, 216 and 198
     - 171, 131 and 125

The stages took 67 s for synthesis, 264 s for the floorplan, 460 s for
placement, 2,298 s for the clock tree, 695 s for global routing, 3,934 s
for the detailed route, 2,739 s for the repair, 1,371 s for the final
stage and 52 s for the GDS, on ten threads. Sign-off took 1,442 s.

Flat timing
-----------

``make flat-timing`` on route-10's final netlists and parasitics, with the
clocks propagated, gives::

    func   slow  setup    -197.0 ps  tns    -304873.6 ps  hold      -5.5 ps  fail ( negative setup slack; negative hold slack;)
    shift  slow  setup     272.1 ps  tns          0.0 ps  hold      -5.5 ps  fail ( negative hold slack;)
    func   fast  setup      77.7 ps  tns          0.0 ps  hold     -19.1 ps  fail ( negative hold slack;)
    shift  fast  setup     435.0 ps  tns          0.0 ps  hold     -19.1 ps  fail ( negative hold slack;)

Flat setup is 19.3 ps worse than sign-off's, as on route-9, and flat hold
at FF matches sign-off's -19.0 ps.

Link
====

The link's second stages' D pins no longer miss their transition, and the
link misses at SS fell from 190 to 33 repeater inputs. The repeater at the
second stage's end costs time, however. On ``eb_stage_west[154]`` to
``eb_out[154]`` the spans from the last channel take 566 ps in route-10,
with the new repeater's slow input, where route-9's last repeater and its
252 um wire to the D pin took 470 ps. With the tap skew before the
balance, that path misses by 63.8 ps. Commit ``0fd726b`` keeps the first
repeater just outside the outer way and drops the one at the second
stage's end. No run has built that yet, and its second stages' D pins
will miss their transition again (66 pins at SS in route-9).

What failed or went unchecked
=============================

Setup misses by 177.7 ps at sign-off, 15.3 ps more than route-9's repaired
database. The worst path runs from way 3's ``dout_beat[337]`` through the
spine to way 1's ``din_beat[70]``, whose level 0 tap the guard left late.
Hold misses by 19.0 ps at FF on four paths from ``fill_hdr[5]`` into the
memif's ``complete_tag_q``, whose setup slack stopped both the clock
stage's loop and the repair ECO from adding hold cells. The transition
misses are now mostly scan enable pins (53 in the controller's egress
buffer) and the 33 link repeater inputs. The clock, IR, DRC and power
checks, the scan simulations and the level figures were not run on this
run.
