==========================================================
Cluster top, reset exceptions and the column taps' balance
==========================================================

Run route-7 builds the top from synthesis with three changes that follow
from route-6's worst paths and from the design review of the clock
balance's guard. It used ``THREADS=8`` on 8 cores for every stage, with its
own build folder (``make CLUSTER_DIR=build/cluster7``) and the views of run
bank-15.

Causes in route-6
=================

Route-6's three worst paths carried the clock domain's synchronous reset
from ``u_clk_reset_sync.u_second`` at the west edge to the reset and enable
flops of ways 6 and 7 at x 868 um, through a hold cell of 78 ps, five
BUFx6f and three BUFx24 repeaters. Timed on route-6's final database with
each transition apart, the falling output missed by up to 223.6 ps and the
rising one by up to 94.3 ps, and the release flop ``way_reset_release_reg``
missed by 70.0 ps on its own path to the same flops::

    fall through QN   u_spine/bank_way_en[6]_reg/D   -223.60
    fall through QN   u_spine/bank_rst_n[6]_reg/D    -193.13
    rise through QN   u_spine/bank_rst_n[6]_reg/D     -94.26
    rise through QN   u_spine/bank_way_en[6]_reg/D    -49.44
    way_reset_release u_spine/bank_rst_n[7]_reg/D     -69.95

The falling output never comes from a clock edge. The synchronizer's second
stage is set asynchronously by the same input that clears its first stage,
so its data input is high only while it is already set. In the first cycle
after the release, the spine's way flops load the same values as in reset,
since ``way_en`` comes from controller registers that reset to all ones and
the release flop is still low.

Changes
=======

- Reset exceptions: in the functional mode, the constraints drop setup of
  a fall of the synchronizer's output through its clock, and give its
  rise two cycles to the ``D`` pins of ``bank_rst_n`` and ``bank_way_en``
  in the spine, with hold at the launch edge. Two RTL assertions, which
  every bench run checks, back them (``no_clocked_fall`` in
  ``llc_reset_sync`` and ``release_keeps_way_flops`` in ``llc_cluster``).
  Each was seen to fail in the ``reset_clk`` run, on a synchronizer whose
  second stage ignores the reset input and on a way enable register that
  resets with way 6 off. The assertions change no logic: this run's
  synthesis wrote the same netlist as route-6's (``cmp`` of the two
  ``1_synth.v``). On route-6's final database the constraints move the
  worst setup from -223.6 to -145.3 ps.
- Release flop: the placement step moves ``way_reset_release_reg`` from
  the controller into the stage band at the middle channel, since it
  drives only the eight ways' reset gates.
- Clock balance guard: the final stage weighs worst setup and TNS at
  1.0 ns and at the ECO's 0.952 ns, hold in ``func`` and in ``shift``, and
  the link's two paths at 0.952 ns. When a round costs any of them beyond
  its tolerance (4 ps, or 1% of TNS), the level taps' swaps are undone and
  those taps stay as they are, and the column taps' swaps are judged on
  their own. The report gives the registers' mean, each tap, the column
  taps' skew and each port group against the mean, before the swaps and
  after each round (design review cases V-9 to V-12). On route-6's routed
  database this kept the controller's and ``memif``'s 8 swaps, and took
  TNS from -215,312 to -167,429 ps and the eastbound link at 0.952 ns from
  -114.1 to -67.9 ps, with worst setup and hold unchanged.

Flat timing's hold gap
======================

Route-6's flat timing read -17.3 ps of hold at FF in ``func`` on the path
from ``mreq_hdr[11]`` into the tracker, where sign-off read -7.9 ps on the
same path. The port budgets count from the register nearest the clock's
mean arrival (``at_mean_arrival`` of the sign-off's SDC helper). Sign-off
reads the ways as macros and leaves them out of that mean, so it takes
``u_memif/east_in[210]_reg`` at 580.5 ps. Flat timing reads the ways'
netlists, whose 40,456 registers then count in the mean, and it takes a
register inside way 7 at 571.1 ps. The input's hold reference is therefore
9.4 ps earlier in flat timing, which is the whole gap. The flat figure is a
stricter reading of the same budget, not a different delay.

Results
=======

Synthesis, placement and the clock tree ran as in route-6. Global routing
left no overflow, and the detailed route came out clean after nine passes
with 33,444, 6,703, 5,399, 360, 56, 9, 1, 1 and 0 violations and no antenna
violation. The stages took 2,010 s for the clock tree, 556 s for global
routing, 3,199 s for the detailed route and about 21 minutes for the final
stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-6
     - Route-7
   * - Setup at global route (ps)
     - -257.6
     - -278.1
   * - TNS at global route (ps)
     - -532,995
     - -482,927
   * - Hold at global route (ps)
     - -24.1
     - -9.3
   * - Setup after the final stage (ps)
     - -223.6
     - -145.7
   * - TNS after the final stage (ps)
     - not read
     - -158,075
   * - Hold after the final stage, FF (ps)
     - -7.8
     - -48.7
   * - Sign-off setup, SS func (ps)
     - -223.6
     - -151.2
   * - Sign-off hold, FF func (ps)
     - -7.9
     - -48.7
   * - Transition misses at SS (pins)
     - 858
     - 986

The sign-off run (``signoff run --only slack,clocks,electrical,ir``) gave
these slack lines::

    setup func ss  -151.2 ps  u_way6/dout_beat[337] -> u_way7/din_beat[335]  4,950 of 31,941 endpoints
    hold  func ff   -48.7 ps  705 endpoints
    hold  func tt   -46.5 ps  163 endpoints
    hold  func ss   -40.2 ps  3 endpoints

The shift mode gave the same hold figures. The worst transition was 641 ps
at ``u_controller/u_egress.store_q[5][92]_reg/SE`` at SS.

The named paths after the final stage:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - issue_loop
     - -19.1
   * - status_grant
     - -75.2
   * - west_chain_far
     - -82.9
   * - west_chain_near
     - -119.5
   * - east_chain_far
     - -1.9
   * - link_eastbound
     - -55.9
   * - link_westbound
     - +62.7
   * - status_far
     - +119.9

At 0.952 ns the global route had 8,255 failing endpoints with 18,071 cells
on their worst paths, 15.8% of the top's instances against the 3% that the
speed grade's ECO may touch.

Hold regression
===============

The worst hold path runs from ``fill_hdr[5]`` into
``u_memif/complete_tag_q[3]``. At global route it met hold. The routed clock
reached the ``memif`` tap 24 ps later at SS and 17 ps later at FF than the
estimate, and level 3's tap 69.5 ps later, while level 1's came 34.3 ps
earlier. The registers' mean arrival rose from 913.2 ps (route-6) to
973.0 ps at SS. The input ports' hold budgets count from that mean, so the
later ``memif`` registers lost the margin that the clock stage's repair had
given them on estimated wires. The clock balance's first round cost setup,
TNS and the link, and the guard undid all of its swaps, the column taps'
included, so no balance swap was kept. The flow has no hold repair on the
routed wires, which is what this miss needs.

Project checks
==============

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan exception proof
     - pass
   * - Scan shift simulation of the top
     - 106 of 106 patterns pass
   * - Level figures
     - pass: 99,155 cells, 2,948 SLVT (3.0%), cell area 16,240.3 um2, die 337,866.0 um2
   * - Flat timing, func SS
     - setup -192.0 ps, hold -41.3 ps
   * - Flat timing, func FF
     - hold -61.1 ps
   * - Flat timing, shift FF
     - hold -48.7 ps

What failed or went unchecked
=============================

Setup, hold and transitions miss at sign-off as the table shows. Flat timing
reads -192.0 ps of setup where sign-off reads -151.2 ps, and that gap was
not traced. The sign-off's DRC, clock and IR checks of this run had not
ended when the machine that ran it was replaced, and its pictures and
databases went with it. No whole ``signoff run`` was made. Run route-8
builds the same flow with the power grid of run grid3 from a clean folder,
and its record holds the layout picture.
