=======================================
Bank, read hits streamed from one way
=======================================

A stream of level-0 read hits that all come from one way ran at 2.50 cycles
per line, against the limit of one line every two cycles. The hit read took
an output line register, and only beat 1 of the line's SEND freed it. The
status's trip to the controller, the grant and the SEND's trip back held each
register about five cycles, so the way's two registers carried two lines every
five cycles.

The RTL change
==============

Commit ``774a438`` frees the register in the cycle in which the send path
drives beat 0, from the ``send_select_flag`` register, and lets a hit read
take it in that cycle, since the new line lands a cycle later as beat 1
leaves. The line's set, tag and state now load with its data from a 36-bit
stage behind the hit read. The arbiter leaves one cycle between two hit reads
of a way (``hit_read_previous``). Without that gap the second line's SEND was
refused at its status, and the stream settled at 3.00 cycles per line.

With the bank change alone, the alternating stream of the ``workload`` run
took 1,025 cycles for 512 lines, where it had taken 1,024, because a SEND
refused at its status waited two cycles for its tracker entry. Commit
``7c17f53`` keeps such a level-0 SEND in a register of the scheduler and tries
it again in the next cycle.

The ``workload`` run now also times the one-way stream of the defect, at two
and at eight ways. The table gives ``tb/run_bench`` on the RTL before the
change and on commit ``758a7e9``. The one-way figures before the change come
from the new checks run on the old RTL.

========================================= =========== ===========
Figure                                    ``f06e9df`` ``758a7e9``
========================================= =========== ===========
One way, 2 ways enabled (cycles per line) 2.50        2.00
One way, 8 ways enabled                   2.50        2.00
Alternating ways (``workload``)           2.00        2.00
Level-0 to level-3 latency (cycles)       11 to 15    11 to 15
Promotion, eight sets                     2.80        2.81
Promotion, 64 sets (log note)             2.68        2.64
========================================= =========== ===========

Bank assertions ``no_fill_before_beat1`` and ``no_send_before_fill`` check
that a register is never loaded before beat 1 of its last line has left and
never sent before its line has landed. A copy that freed the register a cycle
early fired the first. The tracker assertion ``send_retry_once`` fired on a
copy whose retry register kept a failed try.

Runs bank-17 to bank-19
=======================

Run bank-17 is ``make bank THREADS=8`` on commit ``af7acd5``, whose bank RTL
is that of ``774a438``. Synthesis gave 71 more cells and 37 more flops than
before (17,607 cells, 5,094 flops). The floorplan rounded the core's height
up to a whole row, which gave a die of 228.42 x 138.78 um. Its whole sign-off
(run bank-signoff-6) passed every check but the die area goal::

    fail die_area_um2: 31700 (at most 31700)

The die was 31,700.1 um2. Commit ``e77cd57`` rounds the height to the nearest
row instead, which gives the old die of 228.42 x 138.51 um and 52.03% of the
core in cells and macros. Run bank-18 built that floorplan and ended its
final stage at -9.1 ps of hold at SS, from ``scan_in[6]`` to the head of its
chain, whose clock arrived 52 ps after the ports' reference register::

    final        wns     46.9 ps  tns        0.0 ps  hold    -9.1 ps  instances 316125  cell area  4067.2 um2  utilization  56.1%

Commit ``9ecc3ba`` asks the route's hold repair for 25 ps more at the scan
inputs. Run bank-19 is ``make bank THREADS=8`` with it. The repair added six
buffers, and ``scan_in[5]`` still missed by 3.5 ps at SS. A study on the
final database read that path at +42.7 ps on the placement estimate, which
puts the input buffer's wire to the chain head at 39.6 ps where extraction
gives 15.3 ps. Commit ``a3bfe65`` then lets the final stage swap the LVT
cells of paths within 2 ps of hold to RVT, where 50 ps of setup slack stay.
It swapped the input buffer ``input3349`` and reran the final stage on
bank-19's route::

    place        wns     80.9 ps  tns        0.0 ps  hold    -2.3 ps  instances  20438  cell area  3383.9 um2  utilization  53.9%
    cts          wns     21.6 ps  tns        0.0 ps  hold     7.6 ps  instances  27923  cell area  4016.7 um2  utilization  55.9%
    route_repair wns     21.8 ps  tns        0.0 ps  hold     8.0 ps  instances  28515  cell area  4067.6 um2  utilization  56.1%
    final        wns     54.6 ps  tns        0.0 ps  hold     3.1 ps  instances 316118  cell area  4067.6 um2  utilization  56.1%

The detailed route took 1,556 s on 8 threads and ended without a violation.

.. image:: img/bank19_final.png
   :alt: Run bank-19 after the final stage

=========================================== ============= ============= =============
Figure                                       bank-16       bank-17       bank-19
=========================================== ============= ============= =============
Die (um2)                                    31,638.5      31,700.1      31,638.5
Final stage setup and hold (ps)              +12.1, +0.9   +10.1, +1.3   +54.6, +3.1
Cell area at the final stage (um2)           4,047.3       4,106.8       4,067.6
=========================================== ============= ============= =============

Sign-off
========

The whole ``signoff run signoff/bank.toml --record`` on bank-19 (run
bank-signoff-7, ``-j 3``) ends::

    SIGNOFF PASS bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It reads +54.6 ps of setup and +3.0 ps of hold, 77.53 mW, 0.31% of IR drop
and 4,017.4 um2 of cells. ``--record`` wrote its figures into
``runs/signoff.csv``. The scan shift simulation (``tests/scan/run bank``)
passes all 10 chains of 509 and 510 flops.

The ECO round at 0.952 ns (run bank-eco-5, ``make bank-eco THREADS=3``)
found no failing path and swapped nothing::

    base       func  ss wns     7.6 ps  tns       0.0 ps  hold    9.1 ps  failing endpoints     0
    ECO round done: 0 swaps, 0 changed instances

Its whole sign-off with ``--record`` (run bank-eco-signoff-3) passed 28
checks at 0.952 ns, +7.6 ps of setup, +3.0 ps of hold and 79.38 mW, and
stopped in one::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL bank_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The ECO revision's database is the base's, byte for byte, since the round
changed nothing. The check does not judge an unchanged layout, so the item
stands in ``signoff/pending`` as a ``tool:`` row, and ``scripts/eco_touched``
stands in with 0 of 26,794 instances touched. With that row, the frozen check
reads OPEN.

=========================================== ============= =============
Figure                                       bank-16       bank-19
=========================================== ============= =============
Signed setup and hold at 1.0 GHz (ps)        +12.7, +1.5   +54.6, +3.0
Setup at 0.952 ns before the ECO (ps)        -7.1          +7.6
ECO swaps at 0.952 ns                        10            0
Power, typical corner (mW)                   78.38         77.53
=========================================== ============= =============

What failed or went unchecked
=============================

The eight-set promotion figure moved from 2.80 to 2.81 cycles per line, and
it read 2.81 to 2.87 with the retry in every other priority order that was
tried. With a register now free four cycles after
its hit read, the argument for the promotion table's slot-5 mutant no longer
holds, and that survivor has neither a test nor a proof (verification
document, section "Mutants").
