==============================
Bank back end to GDS and views
==============================

This record follows the bank from its placement through scan insertion, the
clock tree and routing, on the way to its GDS and hand-off views, with the
stages described in the floorplan's section "Bank flow". Each run used 4
threads on four pinned cores. The RTL was the bank RTL in the working tree at
the time of each run, while its timing was still being changed, so the
figures of different runs come from slightly different netlists.

Scan insertion
==============

The scan stage swapped every flip-flop for its ``SDFHx1`` twin and connected
the test enables of the 18 clock gates that synthesis inferred to
``scan_en``::

    Swapped 4919 flops for scan flops
    Connected the test enables of 18 clock gates to scan_en

The ten chains came out at 491 or 492 flip-flops, against the limit of about
600, and ``scripts/check_floorplan`` traced each of them from its
``scan_in`` to its ``scan_out`` port through the placed database.

Run be-1: macro clock pins at the end of their channels
=======================================================

The first flow, tried on the placement of the earlier bank RTL, drove the
macro clock pins of each channel from one buffer beside the leaf buffer
nearest the channel mouth. A macro clock pin is 25 fF at the top of an 84 um
channel, so the last wire alone took about 200 ps and the slew at the pin was
far beyond the macro's table::

    4  119.8   12.7   36.1  218.5 ^ macro_clock_buffer_2/Y (BUFx12_ASAP7_75t_L)
             468.3  208.1  426.6 ^ u_data_pipe.g_half[1].u_sram_check.u_macro/clk

The macro inputs then missed hold by about 200 ps, and hold repair stopped at
its buffer limit (``RSZ-0060``) after 5,887 buffers. The floorplan now adds a
short row just below each macro clock pin with a ``BUFx4`` fixed in it, and
the channel's placement blockage covers the rest of that row. The first such
rows were only as wide as the buffer and its end caps, and their rails
reached no M5 strap, so the supply check failed. They now reach one strap of
each net.

Run be-2: the scan enable and the skew between chain neighbours
===============================================================

The flow read the functional mode with ``scan_en`` held at 0, so placement
never buffered its 4,931 loads. Once the flow freed it for hold repair after
the tree, one ``BUFx2`` drove them all::

    4931 5972.5 38488.9 13507.1 14261.6 ^ input_buffer_scan_en4759/Y (BUFx2_ASAP7_75t_L)

The flow now frees ``scan_en`` from placement on and false-paths its setup,
which is timed at the shift period in the mode ``shift``. Of the hold misses
that remained after the tree, 1,762 were shift paths between chain
neighbours on different branches of the tree, 1,243 were macro inputs and 477
others, most of them ``din_q`` bits behind input ports.

In run be-3 the chains took the flip-flops of one clock gate in a row, and the
macros' buffers shared a repeater at each channel mouth, fed from the net two
levels above the leaf buffer nearest the mouth. The macros were still clocked
about 70 ps after the registers, and hold repair stopped at its limit again.
The final run feeds the repeaters one level higher and repairs hold with a
margin of 8 ps in place of 15, on newer bank RTL.

========================== ================= =================
Figure                     be-3              final run
========================== ================= =================
hold endpoints to mend     5,174             1,942
hold buffers inserted      6,062, stopped    5,163
worst hold after repair    -41.8 ps          +7.6 ps
========================== ================= =================

Final run
=========

The final run built ``build/bank`` with ``make bank`` from the bank RTL as
it stood after the macro arbitration change, with 16,115 cells and 4,919
flip-flops after synthesis. Slack is at the slow corner and hold at the fast
corner, both with the flow's estimated parasitics, and the clock is ideal
before the tree.

============= ======== ========== ========== ============ ============ ===========
Stage         Time     WNS (ps)   TNS (ps)   Hold (ps)    Instances    Utilization
============= ======== ========== ========== ============ ============ ===========
synthesis     26 s     n/a        n/a        n/a          16,115 cells n/a
floorplan     67 s     n/a        n/a        n/a          n/a          n/a
scan          15 s     n/a        n/a        n/a          n/a          53.2%
placement     226 s    +79.8      0          -2.4         19,027       53.8%
clock tree    125 s    -48.5      -48.5      +7.6         25,015       55.5%
global route  32 s     -81.5      -108.4     -5.0         25,015       55.5%
route repair  n/a      -81.5      -81.5      +8.0         25,351       55.6%
routing       5,720 s  n/a        n/a        n/a          n/a          n/a
final         138 s    -40.5      -40.5      -11.6        25,351       55.6%
============= ======== ========== ========== ============ ============ ===========

The final row is timed with the extracted parasitics of the routed bank. Its
worst hold path ends at a data macro input
(``oldest_line[328]_reg`` to ``u_data_pipe.g_half[0].g_beat[1].g_pair[0]``),
which the estimated wires had passed.

With estimated wires at the slow corner, the clock reached the registers
behind the inferred gates at 342 to 374 ps, the other registers at 371 to
398 ps and the macros at 362 to 398 ps.

Global routing found no overflow and used 21% of M2, 34% of M3, 20% of M4 and
16% of M5.

The only setup miss after the tree is the way's enable at its own clock
gate. The gate sits at the clock root, about 40 ps after the clock pin, while
``way_en`` arrives at 60% of the period after the registers' mean arrival of
about 388 ps, as the route repair report shows::

    387.5 ^ oldest_line[420]_reg/CLK       reference of the input delay
    987.5 ^ input external delay
   1012.8 ^ input3114/Y (BUFx6f_ASAP7_75t_L)
   1016.1 ^ u_clock_gate.u_cell/ENA        data arrival
    934.6                                  data required, slack -81.5 ps

No placement or repair can close it. The budget of ``way_en`` at the gate
has to drop to about 50%, or the enable has to be registered before the gate.

Detailed routing
================

Detailed routing started from global routes without overflow, yet its first
pass left 7,471 violations, mostly on M2 and M3, and took 26 minutes on four
cores::

    [INFO DRT-0199]   Number of violations = 7471.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    Short                0      1    904     39    140      3    120      3     13
    eolKeepOut           0      0   1941      0    278      0    188      0      0
    [INFO DRT-0267] cpu time = 01:22:55, elapsed time = 00:25:48

The second pass, another 26 minutes, left 907::

    [INFO DRT-0199]   Number of violations = 907.

The third pass left 19. From the fifth pass on, 3 violations on M4 stayed
(two spacing and one short) while the router went on through its passes, at
about half a minute each, and the stage ended after 5,720 s with 3
violations. ``check_antennas`` found no violation, since the kit's technology
LEF has no antenna rules. The pass limit of 64 is too high for a block that
settles in five passes. Set it to about 20 for the next run, and read
``reports/route_drc.rpt`` for the three markers.

The final stage filled the rows, wrote ``final.odb``, ``final.def``,
``final.v`` and the SPEF files, and the GDS and the views followed.

Sign-off
========

The checks that read only the sources ran on the bank's RTL and bench.

========== ======== ================================================
Check      Result   Notes
========== ======== ================================================
lock       PASS     2 of 2 items
design     PASS     14 of 14 items
bench      PASS     15 of 15 items, 475 s, tested in all eight ways
coverage   PASS     3 of 3 items, 494 s
mutants    not run  stopped unfinished, to give routing the cores
========== ======== ================================================

The run of the layout, timing and logic checks on the final database,
``signoff run signoff/bank.toml --out build/bank-be/signoff -j 4`` with drc,
gatesim, mutants and rtl left out, was still running when this record was
made. Its first results were these.

========== ======== ================================================
Check      Result   Notes
========== ======== ================================================
lock       PASS     2 of 2 items
antenna    N/A      the kit has no antenna rules
size       PASS     14,912 of the 44,000 cells planned
structure  FAIL     ``dout_beat[48]`` is constant, and six ``din_beat``
                    bits, 0 to 4 and one more, are never read
equiv      PASS     6 of 6 items, 139 s
lvs        PASS     7 of 7 items, 152 s
crossings  PASS     4 of 4 items, 152 s
grid       PASS     7 of 7 items, 158 s
========== ======== ================================================

The structure misses come from the RTL and are not listed under
``[[allow]]``, since their reason is the RTL's to give.

What failed or was not checked
==============================

The fakeram Liberty is a typical view only, derated by 10%, so every figure
on a path through a macro is an estimate.

- The way's enable at its clock gate misses setup by 40.5 ps after
  extraction, which needs a change of budget or RTL.
- Hold misses by 11.6 ps at a data macro input after extraction.
- Detailed routing left 3 violations on M4.
- The structure check fails on the RTL's constant and unread port bits.
- The views were written but not checked beyond their own runs. The
  sign-off of timing, placement, routing, macros, power and drop had not
  finished, and gatesim, mutants, rtl and drc were not run.
- The shift simulation of the chains in ``reports/scan_chains.txt`` was not
  run.

The picture shows the bank after the clock tree, with the hold buffers in
the channel mouths and the clock buffer rows at the top of each channel.

.. image:: img/bank_cts.png

The routed bank with its fill:

.. image:: img/bank_final.png
