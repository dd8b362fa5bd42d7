================================
Kokako-LLC cluster specification
================================

The cluster is one 256 KB slice of a 128-core server processor's last-level
cache. It holds 8 ways of 512 sets with 64-byte lines. Every way is one copy of
the hardened partition ``llc_bank``, and the ways are ranked by their distance
from the controller in four levels of two ways each. The controller searches all
enabled ways at once, answers from the nearest hit, promotes a hit line one
level closer by swapping it with the same set of a way one level nearer, fills
misses into the farthest enabled level and switches far ways off when they earn
too few hits.

The search, promotion and insertion rules follow "Leakage reduction
alternatives for deep sub-micron D-NUCA caches", section 1.2.2 (multicast
search, swap with the next bank closer to the controller, insertion at the
farthest bank) and section 2.1.1 (the baseline of one-bank promotion on every
hit, tail insertion and zero-copy eviction). The way-adaptation rule is this
specification's own.

The ports and registers are specified in the interface document, which is
complete enough to verify the cluster from. This document specifies the
micro-architecture behind them.

Levels and names
================

========= =============== ============= ==========================
Level     Module          Sign-off name Instances
========= =============== ============= ==========================
Top       ``llc_cluster`` ``cluster``   one
Partition ``llc_bank``    ``bank``      ``u_way0`` to ``u_way7``
========= =============== ============= ==========================

Way ``w`` sits at level ``w / 2``. Even ways form the north row and odd ways the
south row. Level 0 is ways 0 and 1 next to the controller, and level 3 is ways 6
and 7 at the east end. The south row is the same hardened block placed mirrored
about the x axis.

Clocks, modes and resets
========================

=========== ================ ============================ ====================================================
Clock       Source           Period                       Notes
=========== ================ ============================ ====================================================
``clk``     port ``clk``     1.000 ns, 0.952 ns after ECO DDR5-8000 data clock divided by four, delivered divided
``cfg_clk`` port ``cfg_clk`` 10 ns                        asynchronous to ``clk``
=========== ================ ============================ ====================================================

There are two modes. ``func`` runs both clocks at speed with ``scan_en`` and
``test_mode`` at 0. ``shift`` runs both clocks at 10 ns with ``test_mode`` at 1
and leaves ``scan_en`` free, so scan enable itself is timed there. Setup
uncertainty is 3% of each period and hold uncertainty is 10 ps.

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is an asynchronous active-low input with its own synchronizer, which
asserts asynchronously and releases after two clock edges. The cluster drives
each bank's ``rst_n`` from the synchronized reset through two more flip-flops,
so a bank sees a synchronous reset, and bank flip-flops need no asynchronous
reset. The second flip-flop is each way's own and stands in the spine next to
its way, and so does a flip-flop that retimes the way's ``way_en``. Each reset
flip-flop holds its own output once it is released, so that synthesis cannot
merge the eight into one.

Every ``valid`` and ``ready`` output of the cluster is gated by a reset
synchronizer output, so no transfer completes in the edge at which a reset
arrives. The mesh outputs are gated by the ``clk`` synchronizer at the west
end, and ``cfg_ack`` by the ``cfg_clk`` synchronizer. ``fill_ready`` and ``evict_valid`` are gated by a second ``clk`` reset
synchronizer in ``memif`` at the east end, and ``memif`` keeps its own
registered copy of ``init_done``, so no output path crosses the die. The rest
of ``memif`` takes its reset from a third ``clk`` synchronizer at the east
end, for the same reason. The synchronizers assert together. Their releases can differ by one cycle, which
no port shows, because ``fill_ready`` stays low until the init walker has
finished and nothing is evicted before then.

A reset of ``clk`` is also the reset of the mesh and memory channels. The
peers drop any transfer that was only partly sent, and the memory side never
returns a fill for a read requested before the reset. A fill that arrives for
an entry that is not waiting for one is accepted, dropped and counted. A reset
of ``cfg_clk`` alone resets only the register port's handshake. The
configuration registers live in the ``clk`` domain and keep their values.
The ``cfg_clk`` side captures the write flag, address and write data at the
edge that registers a new request, and the ``clk`` side performs the access
from that copy, so a requester in reset cannot change a write that is on its
way. The request enters its synchronizer through a gate with the
synchronized ``cfg_clk`` reset, which asserts at once and releases two
``cfg_clk`` edges after the request flip-flop has been cleared. So no request
reaches the ``clk`` side while ``cfg_rst_n`` is low or before a ``cfg_clk``
edge has registered one, also when ``cfg_clk`` is stopped from power-up. The
``clk`` side of the handshake, the request's synchronizer and the served
flag, has no reset and follows the gated request, so a reset of ``clk`` alone
never ends a handshake whose acknowledge is on its way or high.

After the ``clk`` reset the init walker writes every tag entry of every way
invalid, which takes 512 cycles. It makes its first request one cycle after the
controller leaves reset, because the banks leave reset two cycles after the
controller and drop any operation that reaches them in reset. The INIT of set
0 then reaches levels 0 and 1 in the first cycle after their reset. The data
and check macros are not cleared, so after power-up they hold random words
until a line is written. Dirty lines held at the reset are lost, as the
chip's reset plan expects. ``mreq_ready`` and ``fill_ready`` stay low
until it has finished, and no register access is performed before then.
``fill_ready`` rises one cycle after ``mreq_ready``, from ``memif``'s copy of
``init_done``.

Scan
====

Every flip-flop is a mux-D scan flip-flop, apart from the eight flip-flops of
the four reset synchronizers, which keep their asynchronous set and reset.
The flow swaps the flip-flops after the floorplan and stitches the chains by
location after global placement, in each way and in the top. A chain holds
one clock domain and at most 600 flip-flops. Every scan flip-flop has only an
inverted output, so the data inverts at every flip-flop of a chain.

=========================================== ====== =========== ================================
Ports                                       Chains Domain      Flip-flops at the ports
=========================================== ====== =========== ================================
``scan_in[10w+c]`` to ``scan_out[10w+c]``   80     ``clk``     chain ``c`` of way ``w``, plus 2
``scan_in[104:80]`` to ``scan_out[104:80]`` 25     ``clk``     562 to 564
``scan_in[105]`` to ``scan_out[105]``       1      ``cfg_clk`` 36
=========================================== ====== =========== ================================

The top's counts are those of its first stitching (run cluster-place-5).
``llc_pkg::TOP_SCAN_CHAINS`` sets the top's 26 chains. The top has 14,061
scan flip-flops on ``clk`` and 36 on ``cfg_clk``, so ``cfg_clk`` needs one
chain and 25 chains take up to 15,000 flip-flops on ``clk``, which leaves
about 6% for growth under the limit of 600.

Each way chain passes an input stage and an output stage in the top. Both are
``clk`` flip-flops of ``llc_cluster`` that stand in the controller column next
to the scan pins. The wire from a scan pin to a way at level 3 is about 900 um
long, and with the stages it takes a whole cycle instead of the 60% that the
port budget leaves. Every way's chains have the stages, not only the far
ways', so that every way chain is exactly two flip-flops longer at the ports
than in its way. The stages are not on the top's own chains. Their scan input
is their data input, so they carry the way's chain in shift and in capture
alike. The bank's final run stitched chains of 491 and 492 flip-flops, so a
way chain holds 493 or 494 at the cluster ports. Synthesis may put an
inverter between a stage and its way, so the polarity of a way chain at the
ports follows from the netlist, and ``make scan`` writes it out for each
chain.

Each of the top's own chains starts and ends in the controller column, next
to its ports, because the wire from a port to a chain's end is timed at the
40% budget in ``func``. A chain takes one band of the controller column, one
band of the ``memif`` column and an equal share of the spine's flip-flops, and
it runs east through one half of them and back west through the other half.
No chain ends on a synchronizer's first stage.

Address and memories
====================

Addresses are 46-bit physical byte addresses. The mesh and memory channels
carry 40-bit line addresses (byte address bits [45:6]).

=============== ===================== =================================
Byte address    Line address          Use
=============== ===================== =================================
[5:0]           none                  offset in the line
[12:6]          [6:0]                 cluster number in the mesh
[21:13]         [15:7]                set
[45:22]         [39:16]               tag
=============== ===================== =================================

The cluster does not check the cluster bits of a request. When it rebuilds an
eviction address it takes them from the ``cluster_id[6:0]`` strap pins,
through a register at the west edge, since ``memif`` stands at the east end.

Each way holds 12 macros. Every macro sits behind a wrapper
(``llc_sram_tag``, ``llc_sram_data``, ``llc_sram_check``).

======= ============================ =============================================
Array   Macros in each way           Organisation
======= ============================ =============================================
Tag     2 x ``fakeram7_256x34``      macro ``set[8]``, row ``set[7:0]``
Data    8 x ``fakeram_256x128``      macro ``{set[8], beat, word[1]}``, row ``set[7:0]``, word ``word[0]`` in the row
Check   2 x ``fakeram_256x64``       macro ``set[8]``, row ``set[7:0]``, byte ``{beat, word[1:0]}``
======= ============================ =============================================

A tag entry holds the 24 tag bits, the three state bits (valid, dirty,
poison) and seven check bits of a (34,27) SEC-DED code. Each 64-bit data word
has eight check bits of a (72,64) SEC-DED code. A line is two 256-bit beats of
four words. Beat ``b`` carries words ``4b`` to ``4b+3`` in bits [255:0], lowest
word lowest, and their check bytes in bits [287:256] in the same order.

The macros have no write mask, so a line is the smallest unit written. One
access reads or writes the four data macros and the check macro of one half
(``set[8]``) in one cycle. A tag access reads or writes one tag macro.

Uncorrectable errors
--------------------

A word with an uncorrectable error poisons its line: the bank sets the poison
bit of the line as it sends it, so the response carries an error, a promoted or
demoted line keeps the poison bit, and a write-back carries the poison bit in
its header. A tag entry with an uncorrectable error makes its way report
``tag_error`` and no hit. If no other way hits, the controller answers the
request with an error response and neither fills nor allocates the line. The
entry stays in the array until a fill or a flush overwrites it.

A line whose tag entry is invalid carries no data, and its words may never
have been written since power-up. A promotion whose partner holds such a line
sends it east to the hit way, which stores it invalid. The partner sends the
line without poisoning it and counts no errors in its words, because a bank
counts the swap buffer's word errors only when the buffer's tag entry is
valid. Every line write replaces all eight words of the line and their check
bytes, so a write never depends on the old words.

Operation
=========

The mesh sends line reads (one flit) and line writes (two consecutive flits),
each flit carrying the 80-bit header and one 256-bit beat. Every read is
answered with two beats in consecutive valid cycles, and every write with one
header-only acknowledge.

1. A request flit is written straight into a free tracker entry at the edge
   where it is accepted. The first flit of a write goes into the write buffer,
   and the second allocates the entry. ``mreq_ready`` is high only while the
   tracker and the write buffer both have a free entry.
2. The issue stage picks, in every cycle, the oldest eligible entry and
   broadcasts its search to every way in the search mask. An entry is eligible
   when every older entry of its set has retired or has reported a level-0 read
   hit, no in-flight promotion holds its set, and every way in the search mask
   has a search credit.
3. Each way reads the set's tag entry, corrects it, compares and answers with a
   status: hit or miss, the state of the line that the set holds in this way,
   and for a read hit the output line register that receives the line.
4. For a read hit at level 0 the scheduler grants a send as soon as it sees
   the status. The line travels west on the west chain to the egress register and
   out on ``mrsp``.
5. A read hit at level ``k`` of 1 or more is a promotion. As soon as the hit
   way and both ways of level ``k-1`` have answered, the controller picks the
   partner way at level ``k-1``: an invalid
   line first, else the way named by that level's round-robin bit, and never a
   way whose swap buffer is busy. One PROMOTE operation sequences both ways. The
   hit way sends its line west to the controller, and the partner captures it as
   it passes. The partner reads its own line of the set into its swap buffer,
   sends it east to the hit way and writes the promoted line. The hit way writes
   the demoted line. The promotion leaves the promotion table when both ways
   have reported their write done.
6. A write hit at level 0 is written in place. A write hit at level ``k`` of 1
   or more promotes in the same way, with the write data from the write buffer
   going east to the partner in place of the hit line.
7. On a miss the target is the farthest enabled level's way in the fill mask,
   chosen between two ways by the same invalid-first and round-robin rule. The
   target reads its victim into its swap buffer. A valid dirty victim is sent
   east as a write-back and a clean one is dropped. At least four cycles after
   the write-back was granted, the memory read request goes to ``memif``, so
   the read request follows the write-back on ``evict``. The fill enters at the
   east end. ``memif`` checks the line against the waiting reads in the cycle
   after its second beat and then reports it. The target writes it, and the
   same beats reach the controller as the read response. A write miss writes
   the write data with no memory read.

A line filled with an error status is stored with the poison bit, and every
response that reads it carries an error.

Tracker
=======

``TRACKER_ENTRIES`` entries (8 by default, range 8 to 24) each hold the
request's identifier, set, tag, kind (read, write or flush), flush way, write
buffer slot and progress. An age matrix orders the entries.

When an entry is allocated its set is compared with every valid entry that is
not settled and with every active promotion slot, and the matches are stored as
two dependency vectors. An entry's dependency on an older entry clears when that
entry retires or reports a level-0 read hit (it is then *settled*, since it
changes nothing). When an entry that owns a promotion retires, every dependency
on it moves to its promotion slot, and a dependency on a slot clears when the
promotion completes. Eligibility in the issue cycle is then a reduction of these
vectors with the credit check, which keeps the one-cycle issue loop short.
The compare is registered once for the new entry, which reads its vectors
from that register in its first cycle, so that the compare's result does not
fan out to every entry from the mesh input.

The compare at allocation sees the updates of its own cycle. An entry that
retires, settles or completes its promotion in that cycle sets no dependency,
and a dependency that moves to a promotion slot in that cycle is set on the
slot. Without this a request that arrives in the cycle its set's owner retires
keeps a dependency on a retired entry number, and when the number is reused by
a younger request of the same set the two wait for each other.

An entry retires only when every way in its search mask has returned its
status, its response has been granted, and every line write that it started (a
fill, a WRITE or a PROMOTE write) has reported done. The first condition keeps a
late status from a way with a long search queue from being taken for the status
of the entry's next owner. The last keeps a younger request of the set from
issuing while the fill or write still waits in a bank's input buffer. A read
miss's response still leaves with its fill, and a write's acknowledge follows
its done.

A flush entry sends no search. It takes the issue slot only to be ordered with
the requests of its set, then sends READ_LINE in mode INVALIDATE, and retires
once its line has left the swap buffer (sent to ``memif`` or dropped). A miss
whose target's swap buffer is busy waits for it rather than change target. Each
write-back and memory read takes an eviction credit at its grant.

Promotion table
===============

The promotion table holds ``PROMOTE_SLOTS`` (8) read-hit promotions whose
tracker entries may have retired. A slot holds the set, the hit way, the
partner and one done bit for each of the two writes. Write-hit promotions stay
in their tracker entry, which keeps the same-set rule in force until both writes
are done. The controller keeps a busy bit for every way's swap buffer, which is
set when an operation fills the buffer and cleared when the operation that
empties it completes.

A granted promotion is written into its slot one cycle after the grant. In
that cycle the slot already shows as taken, with its set, from the pending
registers, so the same-set check at allocation and the next grant see it at
once. The busy bit of the partner and the round-robin bit of its level are
written in the same way. This keeps the fanout of a grant short.

Spine and chains
================

Both data paths along the spine are chains. Every source ORs its beat in at its
own level, and every sink captures the beats addressed to it. Each path has one
register stage between levels 1 and 2. The controller's outputs and the banks'
outputs are registers, and the banks register all their inputs. The controller
also registers every status where it enters, so that no path runs from a
way's port into the tracker or the grant logic. The entry of a search status
is decoded to one bit per tracker entry ahead of that register, and whether
that entry is a read still searching is registered with it.

================ ========= ==================================================
Path             Direction Contents
================ ========= ==================================================
search slot      east      ``search_t``: read flag, set, tag, entry
operation slot   east      ``op_t``: way mask, code, set, tag, buffer, mode, destinations, identifier
status           west      ``status_t`` of each way, and ``memif_status_t``
west chain       west      ``beat_t``: 288 bits of data and check bits with 50 bits of sideband
east chain       east      ``beat_t``
================ ========= ==================================================

The spine decodes the way mask into one operation port for each bank. For a
PROMOTE it gives the hit way a SEND west to the controller and the partner, and
the partner a SWAP east to the hit way. It routes a chain beat to a bank's
``din_`` port when the beat names that way as its destination.

The chain delay is what the scheduler's reservation table is built from. A beat
that a source drives in cycle ``t`` is seen at these points.

================================= ======================== =====================
Source                            West chain, controller   East chain, ``memif``
================================= ======================== =====================
controller                        none                     ``t+1``
way at level 0 or 1               ``t``                    ``t+1``
way at level 2 or 3, ``memif``    ``t+1``                  ``t``
================================= ======================== =====================

A way at level ``j`` sees a beat at its ``din_`` port in cycle ``t`` when the
source and the way lie on the same side of the stage, and in cycle ``t+1``
when the beat crosses the stage. The search and operation slots reach levels 0
and 1 in the cycle that the controller drives them and levels 2, 3 and
``memif`` one cycle later. Statuses of levels 0 and 1 reach the controller in
the cycle that the bank drives them, and those of levels 2, 3 and ``memif`` one
cycle later. The controller's logic sees each of them one cycle after it
arrives, from the status register.

The spine decodes the destination of each beat that enters a chain's register
stage ahead of the stage, and keeps the result in one flip-flop for each way
behind it. The ``din_`` selects of those ways then start from a flip-flop
rather than from a decoder.

Bank
====

A bank holds the command input register, a search queue of eight entries, the
tag pipeline, the data pipeline, two output line registers, two input line
buffers with a beat staging register, the swap buffer, a 20-bit hit counter and
the way's clock gate.

Bank ports
----------

================ ========= ====================================================
Port             Direction Contents
================ ========= ====================================================
``clk``          in        cluster clock, gated inside by ``way_en``
``rst_n``        in        synchronous active-low reset
``way_en``       in        clock-gate enable from ``way_adapt``
``test_mode``    in        opens the clock gate in ``shift``
``cmd_search``   in        ``search_t``
``cmd_op``       in        ``bank_op_t``
``din_beat``     in        ``beat_t`` addressed to this way
``dout_beat``    out       ``beat_t``
``dout_dir``     out       direction of ``dout_beat``: 0 west, 1 east
``sts_status``   out       ``status_t``
``scan_en``      in        scan shift enable
``scan_in``      in        10 chain inputs
``scan_out``     out       10 chain outputs
================ ========= ====================================================

Bank contract
-------------

Cycles are counted at the bank's ports.

1. A search presented in cycle ``c`` is answered by ``search_valid`` in cycle
   ``c+4`` at the earliest. Searches are answered in the order they arrive.
   Every search that leaves the queue for the tag pipeline returns a credit in
   ``credit`` one cycle later. The controller starts with eight credits a way.
2. For a read search that hits, ``search_valid`` is asserted in the cycle
   after the line's data read was presented to the macros, and
   ``search_buffer`` names the output line register that receives it. A SEND
   of that register presented in any later cycle ``c`` drives beat 0 on
   ``dout_beat`` in cycle ``c+2`` and beat 1 in ``c+3``, with the data
   corrected and the poison bit set if any word is uncorrectable.
3. A SWAP presented in cycle ``c`` reads the set's tag entry and line into the
   swap buffer in cycle ``c+1``, whatever else is waiting, and drives them east
   to the named way in cycles ``c+4`` and ``c+5``.
4. A READ_LINE presented in cycle ``c`` reads the set into the swap buffer in
   cycle ``c+1`` and reports ``swap_valid`` with the line's state in cycle
   ``c+3``. In mode INVALIDATE the tag entry is written invalid in ``c+2``. A
   later SEND of the swap buffer follows rule 2, and DROP frees it.
5. Beats on ``din_beat`` are never stalled. A line arrives as beat 0 and beat
   1 in consecutive cycles, at most one beat a cycle. The bank writes the line
   with the tag and state of its sideband, encoding check bits when ``raw`` is
   set, and reports ``done_valid`` with the sideband's identifier once the
   write has taken place.
6. INIT presented in cycle ``c`` writes the set's tag entry invalid in cycle
   ``c+1``. COUNT presented in cycle ``c`` copies the hit counter to
   ``hit_count`` and restarts it, and ``hit_count`` shows the copy from cycle
   ``c+2``.
7. ``idle`` is high when the bank holds no search, no operation, no buffered
   line and no status still to send.
8. The ``inject`` field of ``cmd_op`` is read in every cycle, whether the
   operation slot is valid or not. While its ``armed`` bit is set from cycle
   ``c`` on, the first line whose beat 1 arrives on ``din_beat`` in cycle
   ``c+1`` or later is stored with the field's error, and ``inject_used`` is
   asserted two cycles after that beat. After that no line takes the error
   until ``armed`` has been low for a cycle, unless ``continuous`` is set, in
   which case every such line does.

Bank internal rules
-------------------

The data macros serve one access a cycle, in this order of priority: the read
of a SWAP or READ_LINE, the write of the oldest input buffer when both input
buffers are full, a hit read (a deferred one first), and then any other line
write. A hit read that loses the macros, that finds no output line register
free, or that would follow another hit read in the next cycle, waits in a
two-entry deferral queue, and its status is sent when its read starts. A search enters the tag pipeline only when the tag macros are free and
the deferral queue has room for it and for the search ahead of it. Searches
that cannot enter wait in the search queue.

The tag macros serve one access a cycle, in this order: the tag read of a SWAP
or READ_LINE, INIT, the tag write of an invalidation or of a line write, and a
search. INIT goes ahead of line writes so that it always writes in the cycle
after it arrives. The controller sends INIT only while no line is in flight.

The oldest input buffer is written ahead of hit reads when both buffers are
full, and also when one is full and another line is arriving, which leaves a
cycle for a SWAP or READ_LINE to take the macros first.

A swap or line read never waits for an older line write to a different set.
The controller never has two operations on one set in flight at a bank, so no
read can overtake a write to the same set.

Bank timing structure
---------------------

The data macros stand at both ends of the macro band, up to 100 um from the
bank's logic, and their enable, write and address pins are driven in the cycle
of the access. To leave most of the cycle for that wire, the arbiter starts
from flip-flops only. The registers below hold what the arbiter and the send
path would otherwise decode in the cycle itself.

======================= ======================================================
Register                Contents
======================= ======================================================
``op_read_flag``        SWAP or READ_LINE in the command input register
``op_init_flag``        INIT in the command input register
``invalidate_flag``     the tag write of a READ_LINE in mode INVALIDATE
``tag_taken_flag``      one of the three operations above takes the tag macros
``drop_line_flag``      DROP of output line register 0 or 1
``send_select_flag``    the buffer whose beat 0 the send path drives
``hit_read_previous``   a hit read took the data macros in the last cycle
deferral slot 0         the head of the deferral queue
input line slot 0       the oldest complete input line
``write_forced``        the oldest input line must be written in this cycle
======================= ======================================================

The flags of the operation are loaded from ``cmd_op`` beside the command input
register, and ``invalidate_flag`` from the command input register.
``send_select_flag`` names the swap buffer when a SWAP reaches its third cycle
and otherwise the buffer of a SEND, and its select fans out over every bit of
the beat. Both queues shift towards slot 0 and keep a valid bit for each slot,
so their heads need no multiplexer, and slot 0 of the input lines drives the
macros' write data directly. ``write_forced`` is computed from the slots' next
state and from the valid bit of ``din_beat`` at the port, which is the staging
input of the next cycle.

The hit read settles last. It selects between the hit's set and the access
that the flip-flops already decide, at the end of the enable and address
logic. The write pins of the data and check macros are driven high whenever
no SWAP, READ_LINE or hit read takes the macros. While a macro is enabled this
equals the line write, and it keeps the pins' long net apart from the
line-write logic.

In the cycle after a data read, each 64-bit word and the check bytes of each
beat select the half that was read through their own copy of the half-select
flip-flop, ten in all, which synthesis keeps. The read cycle ends with each
word's syndrome, which is stored with the line. The send path classifies the
eight words of each buffer from the stored syndromes, in parallel with its
buffer select, to poison the line and count corrected errors. The swap
buffer's flags are masked by the valid bit of its tag entry.

The tag hit is decided without the tag correction. When a search enters the
tag pipeline, the check bits of its tag are encoded and registered with it.
In the next cycle the syndrome is formed with the search tag in place of the
stored tag. The search hits when this syndrome is zero, the stored valid bit
is set and the stored tag differs from the search tag in at most one bit. It
also hits when the tags are equal and the syndrome names the valid bit of an
entry read as invalid, or the dirty bit, the poison bit or one check bit of an
entry read as valid. This equals the compare of the corrected entry for every
entry and search tag. The state, the error flags and the swap buffer's tag
still come from the full correction.

Error injection
---------------

The register ECC_INJECT of the interface document reaches the ways as a field
of the bank operation, ``inject_t``: the arming, one-shot or continuous mode,
data word or tag entry, the word and the two bit positions. The register file
drives it as a level, together with the chosen way. The spine registers it
once for all ways and again, with the operation slot, for levels 2 and 3, and
decodes the way into one arming flip-flop for each way, so that only the
chosen bank sees ``armed`` set. The field widens ``cmd_op`` by 21 bits and
needs no new bank port.

Inside the bank, ``llc_bank_inject`` decodes the positions into a 72-bit word
mask, a one-hot word select and a 34-bit tag entry mask, and registers them.
The input line buffers XOR the masks into a complete line and its tag entry
after the check bits are encoded and before the line enters its slot. The
data and tag macros' write data still come straight from the oldest slot, so
the write path to the macros is unchanged. The input path gains one XOR with
a registered mask behind the encoders.

A one-shot arming is marked spent in the bank once a line took it, and the
bank reports ``inject_used`` in its status. The controller registers that bit
with the rest of the status and the register file clears ``ARM``, which then
reaches the bank as a low ``armed`` and clears the spent mark. The report of
the farthest way returns 7 cycles after the register file's output changes.
Every write of ECC_INJECT therefore drives ``armed`` low for 15 cycles and
drops the reports that arrive in that time. The low level clears the spent
mark of a line taken just before the write, every dropped report belongs to
an earlier arming, and every later report to the new one.

Because the error is made at the way's input, it travels the paths of a real
stored error. A single data error is corrected by the send path and counted
on each send. A double data error poisons the line on each send, and the
flipped bits leave with a demoted line, a promoted line or a write-back as
they are stored. A tag entry error is seen by the tag pipeline's correction
and by the fast hit decision, which must both agree with the corrected entry.

Controller scheduler
====================

The scheduler grants one action in each cycle on the operation slot. A grant
in cycle ``g`` puts the operation on the slot in cycle ``g``, and the action's
beats then follow a fixed schedule.

.. list-table::
   :header-rows: 1

   * - Action
     - Beats
     - Reserved
   * - SEND (hit way)
     - The way drives ``g+2`` and ``g+3`` at levels 0 and 1, ``g+3`` and ``g+4`` at levels 2 and 3.
     - The way's ``dout``, the west chain, the egress, and the ``din`` of a capturing partner
   * - PROMOTE
     - SEND as above. The partner's SWAP drives ``g+4`` and ``g+5`` at levels 0 and 1, ``g+5`` and ``g+6`` at level 2.
     - Both ``dout`` ports, both ``din`` ports, both chains and the egress
   * - PROMOTE write
     - The controller drives the write data to the partner in ``g+2`` and ``g+3``, and the partner's SWAP follows as above.
     - The controller's east port, both ``din`` ports, the partner's ``dout`` and the east chain
   * - WRITE
     - The controller drives ``g+2`` and ``g+3``.
     - The controller's east port, the target's ``din`` and the east chain
   * - READ_LINE
     - None
     - The way's swap buffer
   * - SEND swap to ``memif``
     - As SEND
     - The way's ``dout``, the east chain and eviction credits
   * - DROP
     - None
     - None
   * - READ_MEM
     - ``memif`` queues the request in ``g+2``.
     - One eviction credit
   * - SEND fill
     - ``memif`` drives ``g+3`` and ``g+4``.
     - The west chain, the target's ``din`` and the egress
   * - INIT, COUNT
     - None
     - None

The west chain is reserved at the controller and the east chain at ``memif``:
because a chain is a pure pipeline, one reservation vector at its far end covers
every merge point. Each bank's ``din_`` and ``dout_`` ports are reserved as
well, cycle by cycle. A write acknowledge or an error response enters the
egress in a cycle that no chain beat takes.

Grants are made in this order of priority: SEND of a level-0 read hit,
PROMOTE, SEND fill, PROMOTE write and WRITE, READ_LINE, SEND swap and DROP,
READ_MEM, and the way-adaptation unit's INIT and COUNT.

PROMOTE, SEND fill, and PROMOTE write and WRITE are arbitrated over two
cycles. In the first cycle each of them chooses its partner and checks its
reservations against the windows as they will stand in the next cycle, on the
assumption that the current selection is granted. The first class in order of
priority that passes becomes the selection and is registered. In the second
cycle the selection is checked again against the windows, the busy bits, the
egress room and the promotion slots as they stand then. It is granted if it
passes and no SEND of a level-0 read hit takes the slot. Otherwise it is
dropped, and the first cycle runs again from the new state. A candidate that
holds the entry of the current selection is passed over for that cycle,
because the tracker learns of a grant only at the end of the grant's cycle.
The other classes need no partner and are granted in one cycle, in their
place in the order, from the windows as they stand.

A read hit is granted either straight from its status, in the cycle in which
the controller's logic first sees it, or from its tracker entry, two cycles
later for a level-0 SEND and three cycles later for a PROMOTE. A level-0 SEND
from the status ranks below a SEND from an entry and above every other class.
A level-0 SEND that is not granted from its status is registered and tried
once more in the next cycle, below the selection and the try of a PROMOTE
described below and above READ_LINE. The tracker takes that grant as a SEND
from the entry, so the entry's candidate sits out the next cycle and the
entry is never sent twice. If the try fails, the hit is sent from its entry.
A PROMOTE from the status ranks below every class except INIT and COUNT,
which instead give way in any cycle in which a hit status of levels 1 to 3 is
seen. No other grant then waits for the status lookup of a fresh promotion. A
hit whose partner ways have answered but whose PROMOTE is not granted from
the status, because another grant takes the slot or its reservations are
taken, is registered with its partner and tried once more in the next cycle,
below the selection and above READ_LINE, with the selection's second check. While the try is
held, and in the cycle after it is granted, the entry's candidate is passed
over. If the try fails as well, the hit is promoted from its entry, three
cycles later than without contention.

Way adaptation
==============

Ways switch off one at a time in the order 7, 6, 5, 4, 3, 2 and back on in
the reverse order, so the enabled ways are always ways 0 to ``E-1`` with ``E``
from 2 to 8. Level 0 never switches off.

At the end of every interval of ``INTERVAL`` cycles the unit sends COUNT to
all enabled ways and copies their counts to ``HIT_COUNT0`` to ``HIT_COUNT7``. A
way that is off counts as zero. With adaptation enabled it compares the hits of
way ``E-1`` (``H_far``) with the hits of all ways (``H_all``). If
``256 * H_far < T_OFF * H_all`` and ``E`` is above 2, way ``E-1`` is drained and
switched off. If ``256 * H_far > T_ON * H_all`` and ``E`` is below 8, way ``E``
is switched on. If both hold, way ``E-1`` is drained.

A drained way leaves the fill mask at once but still takes searches and hits.
The scheduler chooses fill targets from the new mask one cycle later, and a
miss that chooses the draining way in that cycle is filled before the
drain's flush of its set.
The flush walker then allocates one flush entry for each of the 512 sets, which
the issue stage orders by the same-set rule. The walker's set is compared with
the entries and the promotion slots one cycle ahead, so the walker takes the
allocation port only after a cycle without an allocation or a promotion grant. A flush reads the line into the
way's swap buffer and invalidates its tag entry. A valid dirty line is written
back. After every flush of the drain has retired the way leaves the search mask, and its clock
gate closes when the bank reports ``idle`` and all its credits have returned.
Switching a way on opens its clock gate, clears its hit counter with a COUNT and
adds it to both masks, since it is empty. Only one change runs at a time, so
interval decisions and ``CTRL`` writes that change ``E`` wait until a running
drain has closed its gate.

Latency
=======

The read-hit latency counts from the edge that accepts the request flit to
the edge at which the mesh takes the first response beat, with ``mrsp_ready``
high.

===================================== ======== ========
Step                                  Level 0  Level 3
===================================== ======== ========
entry allocated at the accepting edge 0        0
search issued on the slot             1        1
search at the bank's port             2        3
hit status at the bank's port         6        7
status at the controller              6        8
status seen from the status register  7        9
SEND on the operation slot            8        10
SEND at the bank's port               8        11
first beat on the bank's port         10       13
first beat at the controller          10       14
first beat on ``mrsp``                11       15
===================================== ======== ========

Level 1 has the latency of level 0 and level 2 that of level 3. The limits
are 11 and 15 cycles, so both are met with no cycle to spare. The status
register costs one cycle at every level. It was added because the grant
decision could not follow a status from level 1 or from the spine's stage in
the same cycle, and nothing else in the path can give the cycle back. The
bank needs its two cycles from SEND to beat, the chain and the egress
register are fixed, and a search cannot issue in the cycle of its
allocation without lengthening the issue loop.

Throughput
==========

A read hit at level 0 uses one search slot, one operation slot, two west
chain cycles and two egress cycles, so the cluster streams one line every two
cycles from one way. A hit read takes one of the way's two output line
registers, and the SEND of that line frees it in the cycle in which the send
path drives beat 0. A new hit read may take the register in that same cycle,
because its line lands a cycle later, as beat 1 leaves. At level 0 the SEND
arrives four cycles after the hit read, so each register takes a line every
four cycles and one way can feed that rate alone. The way leaves a cycle
between two hit reads, since the SEND of the second could not be granted at
its status.
A tracker entry of such a hit is held from allocation until the level-3 status
is seen, about ten cycles, so eight entries carry one line every two cycles.

Size
====

With 8 tracker entries the top's own logic, which is the cluster without its
eight ways, synthesizes to 60,195 cells. Of these, 14,098 are flip-flops and
7,724 are buffers. The controller takes 30,303 cells, the spine 12,959,
``memif`` 13,300, the link 2,304 and the register file 1,297. The status
registers, the spine's flip-flops for each way and ``memif``'s write-back
register add about 800 flip-flops to the first synthesis of the top, and the
two-cycle arbitration of the scheduler and the registered allocation
compare about 260 more.
