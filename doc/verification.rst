============
Verification
============

The cluster is checked at its ports by one self-checking testbench, ``llc_tb``
in ``tb/llc_tb.sv``, written from the interface document and the
specification. It instantiates ``llc_cluster`` as ``dut`` with its own
parameters and plays every peer of the cluster:

- the mesh, which sends read and write requests with unique identifiers and
  takes the responses, with random stalls on ``mrsp_ready`` in some runs;
- the memory, which answers each read request with a fill after a random
  delay and in any order, in some runs with gaps between the two beats of a
  fill, stalls ``evict_ready`` at random, keeps the reference memory and
  checks every write-back against it;
- the link, which drives random words into both directions in every cycle and
  checks that each output equals its input two cycles earlier, also while the
  cluster is in reset;
- the register requester, which runs the four-phase handshake on ``cfg_clk``.

While ``mreq_valid`` or ``fill_valid`` is low, the bench drives random values
on that channel's header and data, which the cluster must ignore. They come
from a generator of their own, so they do not change the traffic of a run.

The reference model is the package ``llc_model_pkg`` in
``model/llc_model_pkg.sv``. Its class ``llc_cache_model`` holds the placement
of every line (valid, dirty, poison and tag for each way and set), a
round-robin bit for each level, the way count and the fill and search masks.
It applies the rules of the specification: search of the enabled ways with the
nearest hit, promotion by swap with a partner one level nearer (an invalid line
first, else the way that the level's round-robin bit names), tail insertion at
the farthest level of the fill mask by the same rule, zero-copy eviction with a
write-back of a dirty victim, the drain and switch-on of a way and the
interval decision. Its class ``llc_line_store`` is the reference memory and
keeps, for every line, the versions written by the mesh that memory has not yet
received.

Running the bench
=================

``tb/run_bench`` builds the bench with Verilator into ``build/bench/`` and runs
every run. It takes the RTL files and the runs from the design description whose
top is ``llc_cluster``, makes run-time copies of the kit's SRAM models with each
write replacing the stored word, and adds ``tb/cells/asap7_cells.v``. It prints
each run's figures and verdict and ends with ``N passed, N failed``. You can
pick runs by name, for example ``tb/run_bench latency reset_clk``, and you can
point it at other RTL with ``LLC_BENCH_RTL``. The sign-off command takes at
most twelve runs, so four checks of the register port run inside other runs
and also alone under their own names: ``clk_reset_write`` in ``reset_clk``,
``inject_rearm`` in ``registers``, and ``cfg_reset_write`` and
``cfg_stopped_power_up`` in ``reset_cfg``
(for example ``tb/run_bench inject_rearm``). A run's log is in
``build/bench/logs/``. To build elsewhere, for example in a private folder while
others use ``build/bench/``, set ``LLC_BENCH_BUILD`` to the folder, and
``LLC_BENCH_JOBS`` to the number of build threads (4 by default). Every run
appends ``+period_ns=1.0``, which sets the ``clk`` period, and ``cfg_clk`` runs
at 10 ns out of phase with it.

The copies of the SRAM models also take ``+sram_random=N``. With ``N`` above
0, every macro starts from random words drawn from seed ``N`` and the
instance's name, as after power-up, instead of from zero. Zero is a valid code
word of both SEC-DED codes, so only random contents show a read of a word or
tag entry that was never written. The ``random`` run uses it, and you can add
it to any run, for example ``build/bench/obj/llc_tb +test=promotion
+sram_random=3 +period_ns=1.0``. The sign-off command builds its bench with the
kit's models instead, which start from zero and ignore the option, so its
``bench``, ``coverage`` and ``mutants`` checks run every run from zero
contents. Random contents are seen there only in the gate-level check, which
fills every memory itself.

A run ends with ``BENCH PASS``. On the first mismatch it prints the cycle, the
request, what it expected and what it got, then ``BENCH FAIL``, and stops with
``$error``. A run also fails when no response arrives for 40,000 cycles while
requests are outstanding, or when it passes 400,000 cycles.

Checks in every run
===================

The checks below hold in every run, whatever traffic the run makes.

============================ ================================================================
Check                        Rule
============================ ================================================================
Read data                    Each read returns the data of the last write accepted before
                             it, else the memory's data, as the interface document's order
                             rule states. The bench takes the expected line at the edge
                             that accepts the request.
Error bit                    A read carries ``error`` when its own fill had the error bit,
                             or when it hit a line poisoned by an earlier fill or by an
                             injected double error and not written since. The data of a
                             poisoned response is not checked. A request to a line whose
                             tag entry holds an injected double error is answered with
                             ``error``, a read with data 0 and a write with the line left
                             unwritten.
Response format              The identifier belongs to an outstanding request, beat 0 comes
                             first, beat 1 is in the next valid cycle, a write acknowledge
                             has no data, and a flit stays unchanged while ``mrsp_ready`` is
                             low.
Write-back                   The data is a version of the line newer than memory's copy, so
                             a clean line is never written back. The poison bit is set
                             exactly for a line that holds an injected uncorrectable error,
                             whose data must then carry the injected bits as stored. Memory
                             then answers that line's fills with the error bit. Both beats
                             carry one header, and no read request comes between them.
Memory read                  The line has a read waiting for it, the tag is not in use and
                             no fill for that line is owed.
Eviction header              The cluster bits are ``cluster_id``, reserved bits are 0, and a
                             flit stays unchanged while ``evict_ready`` is low.
Link                         Both outputs equal their inputs two cycles earlier.
Reset                        While ``rst_n`` is low, ``mreq_ready``, ``fill_ready``,
                             ``mrsp_valid`` and ``evict_valid`` are low. After it, neither
                             ready rises before the 512 cycles of the init walker, and
                             ``cfg_ack`` does not rise while the ``clk`` domain is held,
                             unless its request was raised before ``rst_n`` fell.
                             ``cfg_ack`` is low while ``cfg_rst_n`` is low.
Register handshake           ``cfg_ack`` rises only while ``cfg_req`` is high, falls only
                             after ``cfg_req`` has fallen or with ``cfg_rst_n``, and a read
                             returns the register's value. A ``cfg_rst_n`` pulse that
                             falls between two ``cfg_clk`` edges also resets the
                             requester.
Final sweep                  Every line that the run touched is read back and compared.
ECC counters                 ``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` read 0 at the end,
                             since no port can store a word with an error and a line that
                             was never written must not count.
============================ ================================================================

In runs that send one request at a time to an idle cluster, the bench also
applies each request to the model when it is accepted. It then checks that the
cluster read memory exactly when the model missed, that it wrote back exactly
the model's dirty victim, before the memory read of the same miss, and that a
read hit at levels 0 and 1 took at most 11 cycles and at levels 2 and 3 at most
15. Latency counts from the edge that accepts the request to the edge at which
the mesh takes beat 0.

Where the specification leaves the cluster a choice between the two ways of a
level, the model follows the design. When both candidates are invalid the model
takes the lower way. When both are valid it takes the way that the level's
round-robin bit names and points the bit at the other way. If a write-back shows
that the cluster evicted the other candidate, the model replays the request with
that choice. If the choice cannot be seen, as between two clean lines or
between the two lines of a promotion, the model marks the set as uncertain and
makes no further prediction for it. So does traffic with several requests in
flight, since a busy swap buffer can turn a partner choice.

Runs
====

================= =========================================================== ============== ========================================
Run               What it does                                                Design review  Figures
================= =========================================================== ============== ========================================
``workload``      Places 128 lines at level 0, one a set, then streams 512    DR-3, DR-11    ``read_hit_cycles_per_line`` (limit
                  read hits back to back with ``mrsp_ready`` high. The                       2.0), ``workload_start_ns``,
                  figure is the span from the first beat 0 to the last beat                  ``workload_end_ns`` (the window for
                  1 over the number of lines. Then, at two ways and again                    power), ``one_way_cycles_per_line``
                  at eight, it places 64 lines of empty sets in way 0,                       and
                  checks with ``HIT_COUNT0`` that every one hits there,                      ``one_way_eight_ways_cycles_per_line``
                  streams 1200 reads over them and times the beats 0 of                      (limit 2.0)
                  reads 100 to 1100.
``latency``       Walks four written and two filled lines from level 3 to                    ``hit_latency_level0_cycles`` (limit
                  level 0, one request at a time on an idle cluster, and                     11), ``hit_latency_level1_cycles``,
                  keeps the worst latency at each level.                                     ``hit_latency_level2_cycles``,
                                                                                             ``hit_latency_level3_cycles`` (limit 15)
``collisions``    Reads one level-0 line 64 times back to back and checks     DR-5           ``hot_line_cycles_per_line`` (fails
                  the data and the rate. Then sends mixed reads and writes                   above 8, against the 11 of the
                  to one line at level 0 and at level 3, 300 requests to                     unfixed rule)
                  twelve lines of one set with stalls, and two sets mixed
                  with the hot line.
``promotion``     Walks three lines through each of two sets with             DR-1, DR-2,    ``promote_cycles_per_line`` (reported)
                  prediction. Sends back-to-back promoting hits from level    DR-4, R2-2
                  1 into a full level 0 in 16 sets, then 512 reads over
                  eight walked lines in each of eight sets, then 400 write
                  hits at level 0 mixed with promoting reads from level 1.
                  Next, it fills all eight ways of 64 sets in both halves
                  with random tags and reads them in turn, so that many
                  promotions overlap, a third of them chased at once by a
                  read or write of the same line. Then, in 24 groups of six
                  of 48 more full sets, five reads of lines at levels 2
                  and 3 take the lower promotion slots, and a promotion out
                  of level 1 follows, chased by reads of both level-0 lines
                  of its set. Before the back-to-back
                  part it sends write hits at level 2 in 16 sets whose
                  level 1 holds one line and one empty way while level 3
                  is full, each pair of sets behind 0 to 7 slow misses so
                  that every tracker entry makes one. The line already at
                  level 1 must then still hit there. It ends
                  with 512 reads over eight walked lines in each of 64
                  more sets, read in turn, and prints their rate in its log
                  (see `Promotion throughput`_).
``evict``         At two ways, misses with dirty victims one at a time, a     DR-6, DR-13,
                  poisoned fill, and 600 mixed requests over 64 sets with     R2-1           ``level3_mixed_cycles_per_line``
                  ``evict_ready`` stalls and fills delayed out of order. At                  (reported)
                  eight ways, level-3 hits and misses alternate back to
                  back in 64 sets. Between the two, it fills 32 sets in both
                  halves level by level at 2, 4, 6 and 8 ways with random
                  tags, one written and one poisoned line per level, and
                  sends 1200 mostly reading requests over them at eight
                  ways, so that poisoned lines move out of every way. The
                  ECC counters must not move in this phase.
``adapt_drain``   Drains way 7 through ``CTRL`` under back-to-back traffic,   DR-8, DR-9
                  then turns adaptation on with an interval of 100 cycles
                  and thresholds that switch ways off down to two and back
                  on to eight, checking ``WAY_STATUS`` on every read.
``adapt_count``   Checks ``INTERVAL`` at 2^20, counts level-0 hits of a       DR-10
                  periodic stream exactly in ``HIT_COUNT``, lets adaptation
                  switch ways off to two, takes ``CTRL`` counts of 0 and 15,
                  and switches way 7 off and on under level-3 hits, with
                  ``HIT_COUNT7`` 0 while the way is off. Last, it switches
                  ways 7 to 4 off and on again twice through ``CTRL``, so
                  that way 4 closes its gate again after it was off.
``registers``     Reads every register's reset value and every unmapped       R2-3, P-5
                  address. At two ways it then injects errors through
                  ``ECC_INJECT``: a single flipped bit at each of the 72
                  positions of a word's code word and of the 34 of a tag
                  entry, double errors in data and check bits, a one-shot
                  arming met by two lines back to back, continuous mode,
                  an arming of a switched-off way, reads that alternate
                  between a tag error and a word error, a search for the
                  tag that an entry with a flipped tag bit reads as, a
                  dirty bit read as clean and a poisoned line evicted. At
                  four ways a tag entry with a double error answers reads
                  and a write with errors until the drain of way 2 writes
                  the line back poisoned. A double check-bit error is
                  promoted from level 1 and read again. Last, victims of
                  both ways of level 0 with errors in each word, and of
                  every level, are written back and counted. Each step
                  checks the responses and ``ARM``, and
                  all but the two whose victim choice is open check both
                  ECC counters exactly. At three ways it writes
                  ``ECC_INJECT`` again 14 to 17 cycles after a line took a
                  one-shot arming, after reads at the same moments have
                  found the cycle in which that line's report arrives, and
                  counts the writes that meet it. The next line must take
                  the new arming, and ``ARM`` must read 0 after it. Then
                  the run writes and reads the read-write registers under
                  traffic, and writes read-only and unmapped addresses with
                  no effect.
``reset_clk``     Resets ``clk`` alone three times: with misses, fills and    DR-6, R2-5
                  write-backs in flight and a fill offered through the
                  reset, between the beats of a write-back, and again during
                  the tag clear. A read and a register read are offered in
                  the first cycle after each reset. Last, it resets ``clk``
                  20 to 30 cycles after ``cfg_req`` of a ``T_ON`` write
                  rose, while the requester holds ``cfg_req`` for four
                  ``cfg_clk`` cycles after ``cfg_ack``. Each write must be
                  acknowledged once and performed once, and the run counts
                  the resets that met an acknowledge on its way.
``reset_cfg``     Resets ``cfg_rst_n`` alone in the middle of a register      DR-7
                  write under traffic with random cluster bits, then again
                  with no access, with a register access in the first cycle
                  after each. Then it pulses ``cfg_rst_n`` between two
                  ``cfg_clk`` edges just after an acknowledge, the shortest
                  reset the port can see, once with no request after it and
                  three times with a read of another register in the first
                  cycle after it. Last, it lets ``cfg_rst_n`` fall 1.0 to
                  4.0 ns after the edge that registers a write of ``T_ON``
                  or ``CTRL``, with the requester's write data going to 0,
                  and checks that the register holds its old or its written
                  value. It counts the resets that fell before the ``clk``
                  side could perform the write. After that it registers a
                  write of ``T_OFF`` while ``rst_n`` is low, stops
                  ``cfg_clk`` and pulses ``cfg_rst_n``, which leaves the
                  request flip-flop high as a power-up with ``cfg_clk``
                  stopped may. It runs the init walker and 600 more cycles
                  with ``cfg_clk`` still stopped, then starts ``cfg_clk``
                  and checks that every register reads its reset value.
``stray``         Sends stray fills with nothing waiting, between the fills
                  of 40 misses and after a ``clk`` reset, and checks
                  ``FILL_DROPPED``. Between the last two it holds
                  ``mrsp_ready`` low for 600 cycles while 16 misses are
                  filled with gaps inside the fills, so that both fill
                  buffer lines wait for the egress and later fills wait for
                  a free line.
``random``        Mixed traffic with seed 1, all stalls, random gaps,
                  split write and fill beats, fill errors and random
                  cluster bits,
                  with way-count changes to 5 and back to 8 under traffic.
                  Every macro starts from random words (``+sram_random=1``),
                  so that a tag entry that the init walker missed or a
                  never-written line sent by an invalid partner is seen.
================= =========================================================== ============== ========================================

The bench runs at the design's own tracker depth of 8 entries, since it may
not override a parameter, so DR-4 and DR-11 are covered at the depth that
their cases name.

Promotion throughput
====================

The ``promotion`` run measures promoting read hits in two streams of 512 reads.
Each stream starts from sets whose eight ways hold eight walked lines, and each
read picks one of the eight lines of its set at random, so about three reads in
four hit at levels 1 to 3 and promote. As in ``workload``, a figure is the span
from the first beat 0 to the last beat 1 over the number of lines.

The eight-set stream is the case of DR-4. It reads sets 90 to 97 in turn, so a
read follows the last read of its set by eight reads and usually waits for that
read's promotion under the same-set rule. It prints
``promote_cycles_per_line``. The spread stream reads 64 sets in both halves
(sets 0 to 31 and 256 to 287) in turn, so the last promotion of a read's set
has long finished when the read arrives. Its rate is printed as a note in the
run's log (``spread: N cycles per line``) and not as a figure, because the
sign-off record check fails on a figure that the recorded figures do not hold.
Its lines are walked with reads 16 cycles apart. A partner whose swap buffer is
busy is passed over for the valid line of its level, and under back-to-back
walking that left free ways above level 3, so that later fills evicted lines
and the stream missed. The run then reads ``HIT_COUNT0`` to ``HIT_COUNT7`` over
an interval that holds the spread stream alone, and fails unless they count
exactly its 512 reads. This check failed twice while the stream was written. An
interval that an ``INTERVAL`` write had restarted still held the hits from
before the write (7,334), since the write restarts the cycle count but not the
ways' hit counters, and back-to-back walking left 67 of the 512 reads missing
(445 hits).

For each stream the bench prints what the mesh ports show. A read is in flight
from its acceptance until its first beat is taken. The cycles count from the
first accepted read to the last response. A read is counted behind its set when
an older read of the same set is still unanswered at its acceptance, and the
mean latency of such reads is given in parentheses. The results below are from
``tb/run_bench promotion`` and from ``signoff run signoff/cluster.toml --only
design,bench``, both on commit 782c9ec. The sign-off bench starts its variables
from random values of its own, so it draws other random lines, and its
eight-set figure is the 2.79 that the sign-off record holds.

==================================================== ================= ================== ==================== ==================
Result                                               Eight sets        64 sets            Eight sets, sign-off 64 sets, sign-off
==================================================== ================= ================== ==================== ==================
Cycles per line                                      2.80              2.68               2.79                 2.64
Cycles from the first acceptance                     1,444             1,381              1,440                1,363
Misses                                               0                 0                  0                    0
Reads in flight, mean and peak                       8.54 and 10       8.43 and 10        8.57 and 10          8.49 and 10
Cycles in which a request flit was refused           898 (62%)         844 (61%)          907 (63%)            826 (61%)
Response beats, share of the cycles                  70.9%             74.1%              71.1%                75.1%
Latency to the first beat, mean and peak             24.08 and 67      22.72 and 72       24.10 and 63         22.60 and 95
Reads behind an unanswered read of their set         262 (29.1 cycles) 0                  244 (30.1 cycles)    0
Reads 0 to 15 cycles after their set's last response 242 (18.8 cycles) 0                  259 (18.7 cycles)    0
Hits at levels 0, 1, 2 and 3                         not read          126, 121, 137, 128 not read             122, 129, 124, 137
Demoted beats on the east chain                      not read          772 (55.9%)        not read             780 (57.2%)
==================================================== ================= ================== ==================== ==================

Both streams are bound by the tracker. The cluster refuses a request flit in
about three cycles of five, so every entry is taken most of the time, and the
reads in flight hold at about 8.5. By Little's law the line rate is the reads
in flight over their mean latency. For the spread stream 8.43 over 22.72 gives
0.371 lines a cycle, or 2.69 cycles per line, against the 2.68 measured. To
carry one line every two cycles with eight entries, a read must leave its entry
after about 16 cycles on average. Without contention a read hit takes at most
11 cycles at levels 0 and 1 and 15 at levels 2 and 3 (``latency`` run), and the
reads of the spread stream take 22.7 on average.

The same-set rule costs little. In the eight-set stream, 262 reads arrived
behind an unanswered read of their set and took 29.1 cycles on average. In the
spread stream no read met a read of its own set, yet the mean latency fell only
from 24.08 to 22.72 cycles and the figure from 2.80 to 2.68.

The chains are not full. Response beats take 74% of the cycles of the spread
stream, and its 386 promotions put 772 demoted beats on the east chain, 56% of
the cycles. The wait lies in the grant of the promotions. A probe of the
controller, which is not part of the bench, was bound into the ``tb/run_bench``
build of commit 83a4b85, whose traffic and results are those of 782c9ec. In the
spread stream it found 7.51 tracker entries valid on average, all eight in 847
cycles, and each entry held for 20.3 cycles. Of these, 2.78 entries on average
were waiting for their PROMOTE grant, about 10 cycles for each promotion, while
the promotion table never filled (3.49 slots on average). Of the 386
promotions, 65 were granted straight from the hit status, 43 one cycle later
and 278 from their entries. From the entries the scheduler selects at most one
promotion a cycle, one waiting hit at level 1 or one farther, checks it again
in the next cycle and grants it unless a level-0 send takes that cycle. A hit
at level 1 needs the west chain in the third and fourth cycles after its grant,
and responses granted before it often hold those slots. The level-1 candidate
found them taken in 508 of its 1,035 cycles, and 113 selections lost their
cycle to a level-0 response. In the eight-set stream the same probe found about
two entries on average waiting to issue behind a promotion of their set, and
1.13 waiting for a PROMOTE grant. Spreading the sets moves the wait from the
issue stage to the grant, which is why the figure barely moves.

The 2.0 cycles per line that DR-4 asks of promoting hits is therefore not met
at eight tracker entries, with or without the same-set rule binding. The design
is unchanged, and the miss stays on the pending list until the figure is met.

What no run covers
==================

- Stored errors other than the ones that ``ECC_INJECT`` makes: three or more
  flipped bits, and errors in lines that are not written after the arming.
  The injection tests run at levels 0 and 1 only, with two and four ways.
  The ``random`` run starts from random macro contents and checks that the
  ECC counters stay at 0, where a promotion into an invalid partner sends
  the partner's never-written words.
- A double error in the tag bits of an entry, as opposed to its check bits,
  whose flush writes the line back to another address.
- Scan and the link with ``scan_en`` high. Shifting is checked on the
  stitched netlists instead, by ``make scan``, which shifts a pattern through
  every chain of the bank and, with the bank's netlist in every way, through
  all 106 chains at the cluster's ports. Capture is not checked, and the bench
  holds ``scan_in`` at 0 and never reads ``scan_out``, so a fault in the ways'
  port stages shows in no bench run.
- Hit counts above 2^16 in one interval. ``INTERVAL`` is checked at 2^20, but
  an interval that long does not fit in the time budget of the runs.
- The assertion of DR-1 that no chain or bank port carries two beats at once,
  which is internal. The bench sees its effect as corrupt data.
- The exact way of a line within a level, and the round-robin bit's update
  rule, which the specification leaves open.
- The saturation of the register counters, which no port can preload.
- The bound on an injection report's round trip. An ``ECC_INJECT`` write
  holds the arming off for 15 cycles and drops the reports that arrive then,
  which rests on the 7-cycle trip to the farthest way and back counted in
  the RTL. No assertion checks that bound, and the ``registers`` run meets
  the collision at one timing only.

Coverage
========

The sign-off coverage check runs every bench run with line and branch
coverage of the RTL. On the RTL of commit d0511d0, ``signoff run
signoff/cluster.toml --only coverage`` gave 98.98% of lines (2,228 of 2,251)
and 98.02% of branches (790 of 806), against 90% for each. No exclusion is
used. Its ``coverage/uncovered.txt`` lists 16 points. These figures predate
``ECC_INJECT``, and the cluster's coverage was not run again. The bank's
whole sign-off run on the RTL of commit 41a3166 (record
``runs/bank_signoff_second.rst``) gave 98.84% of the bank's lines (342 of 346)
and 97.33% of its branches (146 of 150). Its points not reached are four
lines and two branches of the input line buffers' staging
(``llc_bank_line_buffers.sv`` lines 100 to 106) and two conditions of the
status outputs (``llc_bank_status.sv`` lines 61 and 62).

============================================ ===========================================
Points not reached                           Why
============================================ ===========================================
Second input line slot of a bank             No run makes a bank hold two complete lines
(``llc_bank_line_buffers`` lines 97, 102)    while its macros are busy, as the mutant
                                             section below explains.
ECC event carry-over (``llc_bank_status``),  Every word and tag entry read has a zero
tag-error arms (``llc_tracker`` lines 264,   syndrome, since no port can store an error.
527, 628) and the error response
(``llc_scheduler`` line 1074)
Search credits run out (``llc_tracker``      No way's search queue fills in any run.
line 358)
Promotion granted while its entry is still   Not settled whether any order of events
searching (``llc_tracker`` line 513)         reaches it.
Partner choice past a disabled way           The enabled ways are always ways 0 to E-1,
(``llc_scheduler`` line 162) and a           and the ``default`` arm is unreachable.
``default`` arm (``llc_way_adapt`` line 368)
Set-conflict terms (``llc_tracker`` lines    They feed only an assertion, which holds.
893, 898)
============================================ ===========================================

Mutants
=======

The sign-off mutant check draws 30 single-bit faults over all modules and 20
more in control logic, at each level, and a fault is caught when a run fails
or hangs. The bank level runs this same bench with every way carrying the
fault. The draw follows the RTL, so the RTL with ``ECC_INJECT`` has a draw of
its own. The third column gives whole runs of ``signoff --only mutants`` on the
RTL and bench of commit 41a3166 at both levels. The fourth gives the whole
cluster run on the same RTL with the bench of commit a696aff, which adds the
slot-chase phase to the ``promotion`` run. The bank was not run again with
that bench. The fifth gives the whole cluster run on the RTL and bench of
commit cc931df, which took 1,819 s on two threads
(``signoff run signoff/cluster.toml --only mutants -j 2``).

========= ============== =================== =================== =================== =================== ======
Level     Draw           Before              RTL and bench of    RTL of 41a3166,     RTL and bench of    Needed
                         ``ECC_INJECT``      41a3166             bench of a696aff    cc931df
                         (RTL of d0511d0)
========= ============== =================== =================== =================== =================== ======
cluster   all modules    24 of 30            25 of 30            25 of 30            25 of 30            26
cluster   control logic  17 of 20            17 of 20            17 of 20            17 of 20            14
bank      all modules    19 of 30            28 of 30            not run             not run             26
bank      control logic  19 of 20            19 of 20            not run             not run             14
========= ============== =================== =================== =================== =================== ======

On the RTL and bench of 6b3a98f, which hold the mends of the four port
defects, ``signoff --only mutants`` catches 24 of 30 faults over all
modules in the cluster draw and 17 of 20 in control logic. Its six
survivors are ``uncorrectable_count[29]``, ``line_tag[15]`` of way 0,
``way_reset_release``, a done matching in the promotion table's
``hit_done``, the COUNT_CARRY constant and the reset of the second stage of
the register port's acknowledge synchronizer. Each is listed in the table
of survivors below. The whole sign-off runs of both top revisions, on the
RTL and bench of d0e2afa, catch the same 24 of 30 and 17 of 20 and leave
the same six survivors.

The bank level passes. Its survivors are the second input line slot
(``load_second_from_incoming``), the DROP flag of an output line register
(``drop_line_flag``) and, in control logic, the read term of the data macro
write enable (``macro_write``). The bench of 4113ee0 added the tests that
took the bank past the bar: complementary tags in the tag sweep, reads through
the second output register, a double check-bit error carried by a promotion, a
tag double error whose syndrome has the shape of one check bit, and single
errors in victims that leave through the swap buffer.

On the RTL and bench of cc931df the cluster level missed the bar by one fault. The whole run catches the two
survivors of ECC logic from the run on the bench of 131ecd2 (the corrected
flag of word 2 of way 0's swap buffer and way 3's injection decode), both in
the ``registers`` run. Its five survivors are ``uncorrectable_count[29]``,
``line_tag[15]`` of way 0, ``way_reset_release``, the COUNT_CARRY constant
and the done matching of promotion slot 5 for way 2, in the run on 41a3166
and again in the run with the bench of a696aff. All five are in the table
below, and the last is described in more detail after it. In control logic the
survivors are ``op_in_init`` of way 6, ``macro_write`` of way 7 and
``staging_valid`` of way 0, all in the table.

The bench may not reach inside the design to flip a bit in a macro's array
or to preload a counter, since the sign-off design check fails any place
where it does. ``ECC_INJECT`` now stores errors through the ports, so faults
that act only on a stored error are caught. The survivors left change no port
in any traffic that the interface allows, or only after more events than a
run can send, except the done matching of promotion slot 5, for which this is
no longer shown. The table lists such faults from these and earlier draws, so
that you do not spend time on them.

========================================== ==================================================
Fault                                      Why no port-level test catches it
========================================== ==================================================
A high bit of a register counter stuck     ``ECC_UNCORRECTABLE`` and the other counters need
(``uncorrectable_count[29]``)              2^29 events before that bit is set, and no port
                                           can preload a counter.
Buffer field of a READ_LINE operation      Neither the bank nor ``memif`` reads the buffer
(``op_slow`` bit 18)                       field of READ_LINE, which always fills the swap
                                           buffer.
Tag of an output line register of way 0    A level-0 way sends its line registers only to the
or 1 (``line_tag``)                        controller, which does not use the tag sideband.
                                           Only a promotion out of the way would carry it.
DROP of an output line register            The controller drops only swap buffers, never an
(``drop_line_flag``)                       output line register.
INIT left out of a bank's tag-taken flag   INIT comes only from the init walker after a
(``op_in_init``)                           ``clk`` reset, while no search or line is in
                                           flight.
A read that also writes the row, in a      The macro returns the old word when it writes, and
bank's data macro write enable             the row is written again before it is read: after
(``macro_write``), for an operation's      a SWAP or READ_LINE by the operation's own line
read or in a way at level 1 or farther     write or invalidation, after a hit read at level 1
                                           or farther by the demoted line of its promotion.
Staging flag of a bank's input line        It only lets a single buffered line be written
stuck at one (``staging_valid``)           ahead of a hit read. Under traffic that can delay
                                           a hit by a cycle, but it changes no data and no
                                           order at the ports.
Inverted release of the ways' resets       The spine holds every bank in reset while
(``way_reset_release``)                    ``rst_n`` is low, and the fault only releases the
                                           banks one cycle earlier, before any operation
                                           reaches them.
Constant of the COUNT_CARRY state in the   The fault moves the clearing of ``product_off_q``
clearing of the threshold product          from COUNT_CARRY to COUNT_COMPARE, after the compare
                                           has read it. The product is 0 at every start of
                                           COUNT_MULTIPLY either way.
Reset of the second stage of the register  The reset synchronizer holds the port in reset for
port's acknowledge synchronizer            at least two ``cfg_clk`` edges, and in them the
                                           first stage, which is reset, clears the second
                                           stage. The ``reset_cfg`` run checks the shortest
                                           such reset.
Done matching of promotion slot 5 for way  It shows only if a search of the set that it frees
2 stuck at 1                               reads way 2's tag entry before way 2 has written
                                           its line of the promotion. No run has made that
                                           happen, but the count below no longer shows that
                                           no traffic can.
========================================== ==================================================

In the draw of 41a3166 the compare of promotion slot 5 with way 2 in the done
matching is stuck at 1, so every write-done of way 2 is taken as the slot's
own while the slot holds a promotion of way 2. The slot then frees its set as
soon as the other way has reported too, and a request of that set that waited
for the slot issues. The fault shows at a port only if that request's search
reads way 2's tag entry before way 2 has written its own line of the
promotion, and the bank's timing never allows it. The cycles below come from
a trace of a promotion out of way 2 in the RTL simulation, counted from the
cycle ``g`` in which the scheduler grants the PROMOTE.

=========================================================== ==========
Event                                                       Cycle
=========================================================== ==========
The partner at level 0 writes the promoted line             ``g+6``
Way 2 holds the demoted line complete and can write it      ``g+8``
The partner's done completes the slot, at the earliest      ``g+9``
A request of the set that waited for the slot issues        ``g+10``
Its search can take way 2's tag macros, at the earliest     ``g+12``
=========================================================== ==========

Way 2 writes a waiting line in the first cycle in which no hit read and no
SWAP, READ_LINE or tag operation takes its macros, and a search takes the tag
macros only in a cycle without a line write. The demoted line must therefore
wait from ``g+8`` to ``g+11``, and way 2 must make a hit read in ``g+12``
itself, five cycles in all. A hit read fills one of the way's two output line
registers. The way frees the register in the cycle in which it sends the
line's beat 0, four cycles after the hit read at the earliest, and a new hit read may take
the register in that same cycle. One register can therefore serve hit reads
in ``g+8`` and ``g+12`` and the other in ``g+10``. The way leaves a cycle
between two hit reads, so hit reads take at most three of the five cycles.
The swap buffer gives at most two more, the read and the tag write of a
READ_LINE in mode INVALIDATE. Any other line that reaches way 2 forces the
oldest line's write, and a line that waits ahead of the demoted line is forced
from the cycle after the demoted line starts to arrive. By this count all five
cycles can be taken, so it no longer shows that the first search of the set
reads way 2's tag entry after the demoted line is written. Whether the
controller's reservations allow three such hit reads and a flush of way 2 in
those cycles has not been settled. The fault is therefore a survivor with
neither a test nor a proof that no test exists. When way 2 is the partner of
a promotion out of level 2, the other write is the hit way's at level 2, which
comes after way 2's own, so way 2 would have to hold its line even longer.

Earlier attempts looked for such a search without finding one. A temporary
probe of the promotion table, which is not part of the bench, was run on the
RTL simulation of the ``promotion`` run. Slot 5 was taken 47 times, 17 of
them by a promotion in which way 2 writes, and a false done would have freed
the slot early 12 times, for 16 cycles in all, with no search to the slot's
set in those cycles. Bursts of level-1 promotions in eight sets chased by
reads of every line that the promotion can demote (commit 9bbb3f7, taken out
again in bad7038), chases to another line of the set, longer chases and a
probe phase of random reads over 8 to 64 sets with 4, 6 or 8 ways enabled
gave windows of at most 24 cycles in all and no search in them.

The ``promotion`` run now ends with a slot-chase phase (commit a696aff). In
each of 24 groups of six sets, reads of lines placed at levels 2 and 3 in five
sets take the lower slots, and a read out of level 1 in the sixth set follows,
chased at once by reads of both level-0 lines of its set. A probe of the same
kind, run on the mutated RTL, counted slot 5 taken 70 times in the run, 25 of
them by a promotion out of way 2, against 47 and 17 before the phase was
added. In none of them did the slot complete before way 2 had written its
line. To check that
the chasing reads see the fault once the timing allows it, a copy of the
mutated RTL outside the repository was changed to hold each of way 2's lines
of a promotion for a set number of cycles once it is complete. Held for five
cycles, one more than the arbitration of that RTL could give, the phase run alone from
reset failed on a read that missed and returned memory's stale line. Held for
four, it passed. The unmutated RTL with the same change passed with holds of
five and eight cycles. In the whole ``promotion`` run, where the phase follows
the others, the held copy was caught only with a hold of seven cycles, by a
hang, and passed with holds of five, six and eight. No run of the bench
catches the fault, and the phase stays in the run
as a test of reads queued behind promotions in the high slots.

The run on cc931df leaves the same five survivors. Two more attempts were
made on that commit, and neither is in the bench.

The first was a checker, kept outside the repository, that a bench file bound
into ``llc_promote_table``. It follows every slot from its grant and asserts
that the slot completes only after both its hit way and its partner have
reported a done with the slot's own identifier, and that every done with a
promotion identifier comes from one of the two ways of an open slot. It held
in all 12 runs on the RTL of cc931df. On a copy of that RTL with the slot-5
fault written in by hand, it failed in the ``workload``, ``promotion`` and
``registers`` runs. The ``promotion`` run (``llc_tb +test=promotion
+period_ns=1.0``) stopped at 14,135 ns with this line::

   %Error: llc_promote_check.sv:76: Assertion failed in llc_tb.dut.u_controller.u_promote_table.u_promote_check.g_slot[5].slot_complete_early: 'assert' failed.

The checker cannot count in sign-off, for two reasons. The design check
fails a bind into a design module (``fail bench/inside: 1 places where the
bench reaches inside the design``). The mutant check also simulates every
fault in a flattened netlist of the cluster, in which only the macros, the
clock gates and the reset synchronizer flops remain as instances, so a
checker bound to a controller module would watch nothing there. The other
four survivors were not tried with a checker, since both limits apply to them
as well.

The second attempt looked for a reader that is faster than a search. A
flush of way 2 during its drain reads the line with a READ_LINE operation,
which takes the macros ahead of a forced line write. A probe of way 2 and of
the promotion table, run on the mutated RTL outside the repository, showed that
this does not help. A slot holding a promotion of way 2 completed at the
earliest in the cycle in which way 2 wrote its line (four times, all in
slot 5 of the ``promotion`` run). Every operation read of way 2 that came
within 30 cycles of a completion of a slot of the same set came at least 11
cycles after it, in the ``promotion``, ``registers`` and ``adapt_drain``
runs. A search takes the tag macros three cycles after the completion at the
earliest, as the table above counts, so an operation read is the slower
reader.

One fault may be reachable but has no test. It is in the bank's second input
line slot (``load_second_from_incoming``), which survives in the bank draw of
41a3166. The slot holds a line only when the oldest line is still unwritten as
the next one completes. The forced write of the oldest
line gives way only to the read of a SWAP or READ_LINE and to the tag write of
an invalidation, so a flush of a draining way must meet two lines that arrive
back to back in the same way. No run of the bench fills the second slot,
and whether the controller's reservations allow it at all is not settled.

Three reachable faults that survived earlier draws now have tests of their
own. A partner choice that reads the validity of the wrong level is used only
when a promotion cannot take the fast path, as for a write hit, and only by
the one tracker entry that the fault sits in. The ``promotion`` run therefore
sends write hits at level 2 while level 3 is full, from every entry in turn,
and the line that must stay at level 1 is then read against the level-1
latency limit. A search credit reported by a switched-off way leaves the way's
credit count short of full, so its gate cannot close the next time the way is
drained. The ``adapt_count`` run drains way 4 twice more after adaptation had
switched it off, and fails on the time limit of ``WAY_STATUS``. A fill beat
written into a fill buffer line without a transfer corrupts that line's
response when the line waits for the egress or is between its two beats. The
``stray`` run holds ``mrsp_ready`` low while 16 misses are filled with gaps
inside the fills, and the bench drives random values on the idle fill bus.

Four-state check
================

``tests/xcheck/run`` compiles the cluster with Icarus Verilog in four-state
mode, holds both resets for five ``cfg_clk`` cycles, releases them and runs 600
``clk`` cycles with every input at a known value. It fails each of
``mreq_ready``, ``mrsp_valid``, ``fill_ready``, ``evict_valid`` and ``cfg_ack``
that is unknown in any cycle after the reset, and ends with
``N passed, N failed``. Icarus supports no concurrent assertions, so they are
left out of this check.

Level figures
=============

``scripts/level_figures`` (``make figures``) reads each level's final
database and prints its logic cells, SLVT cells and share, standard-cell
area, macro area, core and die area, and utilization over the core with the
macros counted. Fill, taps and other physical-only cells are left out of the
counts. It fails when a database is missing or a level's SLVT share is above
the limit of 25%, and notes a share above the plan's 15%. It was seen to fail
on a copy of the bank's placed database with a third of its LVT cells swapped
to SLVT (33.3%), and on a missing cluster database.

Scan exception proof
====================

In ``func`` the cluster's constraints drop the setup check of every path
through the ways' ``scan_in`` and ``scan_out`` pins. ``scripts/scan_exceptions``
(``make scan-exceptions``) proves from the final netlists that these paths
carry no functional data. It reads each level in OpenSTA with the kit's
typical Liberty, holds ``scan_en`` and ``test_mode`` at 0 as ``func`` does,
and follows every path through the cells' arcs. Set ``BANK_NETLIST`` and
``TOP_NETLIST`` to read other netlists.

============== ========================= =========================================================
Check          Design read               What must hold
============== ========================= =========================================================
bank           the bank alone            Every endpoint that a ``scan_in`` port reaches is the
                                         ``SI`` pin of a register whose ``SE`` is at 0. None is
                                         a ``D`` pin or an output port.
way_outputs    the top, with the bank's  Every endpoint that a way's ``scan_out`` pin reaches is
               netlist in every way      the ``D`` or ``SI`` pin of a register of the top.
output_stages  the same                  Every endpoint that those registers reach is a
                                         ``scan_out`` port.
input_stages   the same                  The registers that drive the ways' ``scan_in`` pins reach
                                         no endpoint in the top and enter the ways at ``scan_in``
                                         pins only. Every endpoint that they reach inside a way
                                         is an ``SI`` pin whose ``SE`` is at 0.
============== ========================= =========================================================

The script fails on any fault, on a check whose count is zero, on a cell that
does not link, and on a session that stops with an error or prints no result.
A trace stops where the case analysis holds a pin, and the gate input where it
stops counts as a fault. This errs on the safe side, and neither level's
netlist has one.

The script passed with the same counts on the final netlists of runs bank-15
and route-4 and on those of the ECO revision, runs bank-eco-2 and
cluster-eco-2.

============== ====================================================================
Check          Result
============== ====================================================================
bank           10 ports reach 10 endpoints, all held scan inputs
way_outputs    80 way pins reach 160 endpoints, the ``D`` and ``SI`` pins of 80 registers
output_stages  80 registers reach 80 ``scan_out`` ports
input_stages   80 registers drive the 80 way pins and reach 80 held scan inputs
============== ====================================================================

``tests/scan_exceptions/run``, which CI runs, gives the script a good pair of
small netlists from ``tests/cases/scan_exceptions`` and eight bad inputs. They
are a scan input that reaches a data pin, a scan enable taken from data, an
output stage that feeds the top's logic, an input stage that drives a way's
data input, a way output without a stage, a top without ways, a cell that the
kit does not hold, and a missing netlist. The test fails unless the good pair
passes and each bad input fails on its own check.

Run route-6 was the first whose flow, flat timing and sign-off read the
constraints with these exceptions.

Reset exceptions
================

The clock domain's synchronous reset leaves its synchronizer at the west
edge and reaches the ways' reset and enable flops in the spine up to about
830 um east. In ``func`` the cluster's constraints treat two of its
transitions specially, and each rests on an assertion in the RTL that every
bench run checks.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Exception
     - Why it holds
     - Assertion
   * - No setup on a fall of ``u_clk_reset_sync.u_second/QN`` through the
       clock
     - The output falls only through the flop's asynchronous set. Its data
       input is high only while the first stage is held in reset by the
       same input, which sets the second stage at once.
     - ``no_clocked_fall`` in ``llc_reset_sync``: at no clock edge are the
       first stage's output and the synchronizer's output both high.
   * - Two cycles of setup for a rise of that output into the ``D`` pins of
       ``u_spine/bank_rst_n[*]_reg`` and ``u_spine/bank_way_en[*]_reg``
     - In the first cycle after the release these flops load the values
       that they load in reset. The enables come from the controller's
       registers, which reset to all ones, and the release flop is still
       low.
     - ``release_keeps_way_flops`` in ``llc_cluster``: where the
       synchronizer's output rises, ``way_en`` is all ones, the release
       flop is low and the ways' reset flops are all low.

The first assertion holds for all three synchronizers of the design. Hold
is checked as usual on both. Both assertions were seen to fail in the
``reset_clk`` run on a bad input: a synchronizer whose second stage ignores
the reset input, and a way enable register that resets with way 6 off. The
assertions change no logic, and the top's synthesis in run route-7 wrote the
same netlist as in run route-6.
