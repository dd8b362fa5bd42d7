=====================
Cluster interface
=====================

This document specifies everything that you can see at the cluster's ports and
registers. It is complete enough to verify the cluster from, and the testbench
is written from it. Every channel uses a valid and ready handshake: a transfer
takes place at a rising edge of ``clk`` where both are high, the sender holds
its data stable while valid is high and ready is low, and valid never waits for
ready. Once valid is high, it stays high until the transfer.

Ports
=====

================ ===== ============ ========================================
Port             Dir   Width        Use
================ ===== ============ ========================================
``clk``          in    1            cluster clock
``rst_n``        in    1            asynchronous active-low reset of the ``clk`` domain
``cfg_clk``      in    1            register port clock, asynchronous to ``clk``
``cfg_rst_n``    in    1            asynchronous active-low reset of the register port
``cluster_id``   in    7            cluster number, tied at the chip level
``mreq_valid``   in    1            mesh request flit valid
``mreq_ready``   out   1            mesh request flit accepted
``mreq_hdr``     in    80           request header
``mreq_data``    in    256          write beat
``mrsp_valid``   out   1            response flit valid
``mrsp_ready``   in    1            response flit accepted
``mrsp_hdr``     out   16           response header
``mrsp_data``    out   256          read beat
``fill_valid``   in    1            memory fill flit valid
``fill_ready``   out   1            memory fill flit accepted
``fill_hdr``     in    16           fill header
``fill_data``    in    256          fill beat
``evict_valid``  out   1            memory request or write-back flit valid
``evict_ready``  in    1            memory request or write-back flit accepted
``evict_hdr``    out   64           request header
``evict_data``   out   256          write-back beat
``link_eb_in``   in    288          eastbound mesh link, west edge
``link_eb_out``  out   288          eastbound mesh link, east edge
``link_wb_in``   in    288          westbound mesh link, east edge
``link_wb_out``  out   288          westbound mesh link, west edge
``cfg_req``      in    1            register request
``cfg_ack``      out   1            register acknowledge
``cfg_we``       in    1            write when high, read when low
``cfg_addr``     in    8            byte address of the register
``cfg_wdata``    in    32           write data
``cfg_rdata``    out   32           read data, valid while ``cfg_ack`` is high
``scan_en``      in    1            scan shift enable
``test_mode``    in    1            test mode: opens the way clock gates
``scan_in``      in    106          scan chain inputs
``scan_out``     out   106          scan chain outputs
================ ===== ============ ========================================

In functional use ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is
ignored. Scan chains ``10w`` to ``10w+9`` run through way ``w``, with one
flip-flop of the top at each end, and chains 80 to 105 through the top's own
flip-flops. During scan both resets are held high.

Order and ownership
===================

Requests to one line take effect in the order in which the cluster accepts
them. A read returns the data of the last write accepted before it, or the
memory's data when the cluster holds no newer copy. Responses to different
requests may leave in any order, so each ``id`` must be unique among the mesh's
requests in flight. Requests to different lines of one set are also handled in
arrival order, but only their data is visible.

Requests that meet
------------------

The table gives the outcome wherever two requests or events meet on one line,
one set or one resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Reads and writes of one line
     - They take effect in acceptance order. Their responses may leave in any
       order.
   * - Requests to different lines of one set
     - They take effect in acceptance order, and each sees the data of its own
       line. Which line a fill evicts is not visible, apart from the
       write-back of a dirty victim.
   * - A read of a line while it is being promoted
     - The read returns the line's data. Only its latency shows where the line
       was.
   * - A fill and the flush of the same set in a draining way
     - The fill is written first, and the flush then writes the line back if
       it is dirty. No data is lost.
   * - A miss and the start of a drain
     - A miss that chose the draining way before the drain began is filled
       there, and the flush later writes that line back if it is dirty. Misses
       that start after it choose among the remaining ways.
   * - A drain and a stalled ``evict``
     - While ``evict_ready`` is low, a drain's flush entries can fill the
       tracker, and ``mreq_ready`` then stays low until the write-backs leave.
   * - A register write and the adaptation unit
     - A CTRL write takes effect at once. With adaptation off, its way count
       starts a drain or a switch-on when no change is running, and otherwise
       waits for the running change to end. With adaptation on, the requested
       count is ignored. An INTERVAL write that changes the value restarts
       the cycle count only, so the next HIT_COUNT values and decision also
       count the hits since the last interval end. T_OFF and T_ON are read at
       the next interval end.
   * - An interval end during a drain or switch-on
     - The counts are copied to the HIT_COUNT registers as usual, and the
       decision is dropped. The next interval decides again.
   * - A stray fill and a fill that is waited for
     - Each is judged by its own tag. A stray fill never disturbs a waiting
       one.
   * - A line write into a way and an ECC_INJECT write that arms that way
     - The line that the way receives first after the arming reaches it
       takes the error. A line whose beats reach the way while the register
       write is performed may be stored with or without it, and in one-shot
       mode exactly one line takes it.

Mesh requests
=============

A read is one flit. A write is two consecutive flits of the same request, beat
0 and then beat 1, with no other flit between them (``mreq_valid`` may drop
between them).

========== ===== ==============================================
Bits       Field Meaning
========== ===== ==============================================
[39:0]     addr  line address, byte address bits [45:6]
[40]       write 1 for a write, 0 for a read
[41]       beat  beat number of a write flit, 0 for a read
[53:42]    id    request identifier, returned in the response
[79:54]          reserved, 0
========== ===== ==============================================

Beat 0 of a line carries bytes 0 to 31 and beat 1 bytes 32 to 63, lowest byte
in bits [7:0]. ``mreq_data`` of a read flit is ignored. A write flit with
``beat`` 1 that does not follow a beat 0 of a write is a protocol error of the
mesh, and its outcome is not specified.

Mesh responses
==============

A read is answered by two flits, beat 0 and beat 1, in consecutive valid
cycles. A write is answered by one header-only flit once the line has been
written into a way. Responses may leave in any order, and the mesh matches
them by ``id``.

========== ===== ==============================================
Bits       Field Meaning
========== ===== ==============================================
[11:0]     id    request identifier
[12]       write 1 for a write acknowledge, 0 for read data
[13]       error the data is poisoned or could not be read
[14]       beat  beat number, 0 for a write acknowledge
[15]             reserved, 0
========== ===== ==============================================

``mrsp_data`` is 0 in a write acknowledge. When a way reports an
uncorrectable tag error and no way hits, a read is answered with two beats of
0 and ``error`` set, and a write with an acknowledge with ``error`` set and the
line not written. Neither goes to memory. The cluster holds every flit it
has started while ``mrsp_ready`` is low, and keeps accepting requests while its
tracker and write buffer have room. An entry frees once its response is
granted, so more responses than entries can wait on ``mrsp``, and how many is
free.

Read-hit latency
================

Without contention, a read that hits is answered in the cycles below. They
count from the edge that accepts the request flit to the edge at which the
mesh takes the first response beat with ``mrsp_ready`` high. Beat 1 is valid
in the cycle after beat 0 is taken.

===== ======= ======
Level Ways    Cycles
===== ======= ======
0     0 and 1 11
1     2 and 3 11
2     4 and 5 15
3     6 and 7 15
===== ======= ======

A hit at levels 1 to 3 whose status meets another operation in the controller
takes one to three cycles more. Hits that meet in one way can take longer, and
no bound is given for them. A miss is answered once the fill has returned from
the memory side.

Memory channel
==============

``evict`` carries memory read requests and write-backs in the order in which
the cluster issues them. A read request is one header-only flit. A write-back
is two flits, beat 0 and beat 1, consecutive (``evict_valid`` may drop between
them), with the same header apart from ``beat``. The read request of a miss
that evicted a dirty line always follows that line's write-back.

========== ========= ==============================================
Bits       Field     Meaning
========== ========= ==============================================
[39:0]     addr      line address, with the cluster bits from ``cluster_id``
[40]       writeback 1 for a write-back flit, 0 for a read request
[41]       beat      beat number of a write-back flit
[42]       poison    the written-back line is poisoned
[47:43]    tag       memory tag of a read request, returned with its fill
[63:48]              reserved, 0
========== ========= ==============================================

The memory answers each read request with one fill of two flits, beat 0 and
then beat 1, in consecutive flits of the ``fill`` channel with no other fill
between them (``fill_valid`` may drop between them). Fills may return in any
order.

========== ===== ==============================================
Bits       Field Meaning
========== ===== ==============================================
[4:0]      tag   memory tag of the read request
[5]        beat  beat number
[6]        error the memory could not read the line
[15:7]           reserved, 0
========== ===== ==============================================

The memory side applies ``evict`` flits of one line in the order it receives
them and answers every read request exactly once. A fill whose tag has no read
request waiting is accepted, dropped and counted in ``FILL_DROPPED``. A line filled with ``error`` set is answered with
``error`` set, and is stored poisoned, so that every later read of it carries
``error`` while the cluster holds it, until it is written. A clean poisoned
line that is evicted or flushed is dropped like any clean line.

Mesh link
=========

``link_eb_out`` is ``link_eb_in`` delayed by exactly two ``clk`` cycles, and
``link_wb_out`` is ``link_wb_in`` delayed by exactly two cycles, while
``scan_en`` is low. The link stages have no reset and keep forwarding while the
cluster is in reset.

Register port
=============

The register port runs on ``cfg_clk``. A requester sets ``cfg_we``,
``cfg_addr`` and ``cfg_wdata`` no later than the ``cfg_clk`` edge
at which it raises ``cfg_req``, and holds all four until ``cfg_ack``
rises. The cluster captures ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at
the ``cfg_clk`` edge that registers ``cfg_req``, performs the access from
that copy in the ``clk`` domain and raises ``cfg_ack``. For a read,
``cfg_rdata`` is valid while ``cfg_ack`` is high. The requester then drops
``cfg_req``, and the cluster drops ``cfg_ack``. Each request is performed
once and acknowledged once, also when a ``clk`` reset falls in the
handshake. A new request starts only after ``cfg_ack`` has fallen.
After its own reset the requester waits for ``cfg_ack`` to be low before it
starts.

Registers are 32 bits wide at word-aligned byte addresses. A read of an
unmapped address returns 0, and a write to it or to a read-only register has
no effect.

=========== ================== ====== =================================================
Address     Name               Access Contents
=========== ================== ====== =================================================
0x00        ID                 RO     [31:16] 0x4C43, [15:8] revision 0x01, [6:0] ``cluster_id``
0x04        CTRL               RW     [0] adaptation enable, [7:4] requested way count
0x08        WAY_STATUS         RO     [3:0] way count E, [15:8] clock-enabled ways, [23:16] search mask, [31:24] fill mask
0x0C        INTERVAL           RW     [20:0] interval in cycles, 1 to 2^20
0x10        T_OFF              RW     [8:0] switch-off threshold in 1/256 of all hits
0x14        T_ON               RW     [8:0] switch-on threshold in 1/256 of all hits
0x18        ECC_CORRECTED      RO     corrected ECC errors, saturating at all ones
0x1C        ECC_UNCORRECTABLE  RO     uncorrectable ECC errors, saturating
0x20        FILL_DROPPED       RO     dropped fills, saturating
0x24        ECC_INJECT         RW     error injection, below
0x40 + 4w   HIT_COUNT0 to 7    RO     [19:0] hits of way ``w`` in the last interval, 0 while it is off
=========== ================== ====== =================================================

ECC_CORRECTED and ECC_UNCORRECTABLE count errors found in tag entries and in
the words of valid lines. The words of a line whose tag entry is invalid are
never counted and never poison a response or a write-back, since after
power-up the data and check macros hold random words until the line is
written.

After a ``clk`` reset CTRL is 0x80 (adaptation off, 8 ways), INTERVAL is
0x10000, T_OFF is 8, T_ON is 32, the counters are 0 and all 8 ways are
enabled. With adaptation off, a write of CTRL whose way count differs from E
drains or switches on ways one at a time until E equals it. A requested way
count below 2 is taken as 2, and above 8 as 8. With adaptation on, the
interval decisions set E and the requested count is ignored. WAY_STATUS shows
the masks as they change. In WAY_STATUS, E drops when a drained way's clock
gate closes and rises when a switched-on way joins the fill and search masks.
An INTERVAL of 0 or above 2^20 is taken as 2^20. A hit counts once for the way
that hit, for reads and writes alike. Every RW field apart from ARM reads back
as written, also a way count or an INTERVAL that is taken as another value,
and bits outside the fields read 0.

Error injection
---------------

ECC_INJECT makes a way store a chosen error, so that you can test the ECC
logic and its reporting from the ports, also on silicon. While ``ARM`` is set,
the next line that way ``WAY`` receives for writing, or in continuous mode
every such line, is stored with the chosen bits flipped. Every line write of a
way counts: a fill, a mesh write, and both line writes of a promotion (the
promoted line into the partner and the demoted line into the hit way). The flips are made after the check bits
are encoded, so the stored word or tag entry carries exactly the chosen error.

=========== ============== ===========================================================
Bits        Field          Meaning
=========== ============== ===========================================================
[0]         ARM            1 arms the injection. Reads 1 until a line has taken a
                           one-shot arming.
[1]         CONTINUOUS     0 for one-shot: ARM clears when one line has taken the
                           error. 1 for every line written while ARM is set.
[2]         TAG            0 flips bits of data word ``WORD``, 1 flips bits of the
                           line's tag entry.
[3]         DOUBLE         1 flips the bit at SECOND as well as the one at FIRST.
                           With SECOND equal to FIRST, one bit is flipped.
[6:4]       WORD           data word of the line, 0 to 7 (word ``4b+i`` is word
                           ``i`` of beat ``b``)
[10:8]      WAY            way that takes the error
[22:16]     FIRST          position of the first flipped bit
[30:24]     SECOND         position of the second flipped bit
=========== ============== ===========================================================

A position counts in the (72,64) code word of a data word, where 0 to 63 are
the data bits and 64 to 71 the check bits, or in the (34,27) tag entry, where
0 to 23 are the tag, 24 the valid bit, 25 the dirty bit, 26 the poison bit and
27 to 33 the check bits. A position beyond the code word flips nothing.
ECC_INJECT is 0 after a ``clk`` reset. Its fields read back as written, apart
from ARM, and its other bits read 0. A write replaces every field, and a write
with ARM at 0 disarms the way.

Every write of ECC_INJECT disarms all ways for 15 ``clk`` cycles, and the
new arming reaches way ``WAY`` a few cycles after that. A line that way
``WAY`` receives after it takes the new arming, also when an earlier
one-shot arming was taken just before the write. A line that is already
inside the way, waiting to be written, does not take the error. An
arming of a way that is switched off stays set until the way is on again and
receives a line. A line that the way receives while a disarming write is in
progress may still take the error in continuous mode.

What you then see at the ports follows the rules of the specification for
stored errors:

- One flipped bit in a data word is corrected on every read of the line, and
  every send of the line counts once in ECC_CORRECTED. The stored copy keeps
  the error until the line is written again, which a promotion does.
- Two flipped bits in a data word make every send of the line poisoned. A read
  response carries ``error``, a promoted or demoted line keeps the poison bit,
  a write-back carries ``poison`` with the flipped bits as they are stored, and
  every send counts once in ECC_UNCORRECTABLE. A write of the line clears it.
- One flipped bit in the tag entry is corrected on every read of the entry,
  and each read counts once in ECC_CORRECTED: every search of the entry, and
  the tag read of every SWAP or READ_LINE (a promotion's partner, a victim, a
  flush). A SEND reads no tag entry, so a read hit at level 0 counts once. The
  line is found under its own tag, and a search for the tag that the entry
  reads as without correction misses.
- Two flipped bits in the tag entry make the way report no hit for any
  request to that set. A request that no other way hits is answered with an
  error (a read with two beats of 0, a write with an acknowledge and the line
  not written), and neither reads memory nor allocates. Each read of the
  entry counts once in ECC_UNCORRECTABLE. The entry stays until the way is
  drained, and the flush then writes a dirty line back with ``poison`` set.
  Note that a way at level 0 is never drained, so such an entry there stays
  until the next ``clk`` reset. Flipped tag bits, as opposed to check bits,
  also change the address that the flush writes back to.

Resets
======

When ``rst_n`` falls, ``mreq_ready``, ``mrsp_valid``, ``fill_ready`` and
``evict_valid`` fall at once, and every request in flight is abandoned. The
mesh drops any write it had only partly sent. The memory side drops a
write-back it had only partly received, discards every read requested before
the reset and never returns its fill. Dirty lines held in the cluster are lost.
After ``rst_n`` rises, ``mreq_ready`` and ``fill_ready`` stay low for the 512
cycles of the init walker, and the registers hold their reset values.
``fill_ready`` rises one cycle after ``mreq_ready``. No register access is
performed while ``rst_n`` is low or the init walker runs. A register request
that was waiting when ``rst_n`` fell is performed after the init walker has
finished, on the reset registers, and ``cfg_ack`` rises only then. An access
that was performed before ``rst_n`` fell is not performed again, and the
reset undoes it if it was a write. Its ``cfg_ack`` rises, or stays high, as
if no reset had come, also while ``rst_n`` is low or the init walker runs,
and falls after ``cfg_req`` has fallen.

When ``cfg_rst_n`` falls, only the register port's handshake is reset.
``cfg_ack`` falls, and the registers keep their values. The reset acts at
once, also with ``cfg_clk`` stopped. From two ``clk`` cycles after its fall,
no access is performed until a ``cfg_clk`` edge after the reset registers a
new request. A write that was in
progress either takes effect with the data captured with its request or has
no effect, whatever the requester drives after the reset. The requester,
reset with it, waits for ``cfg_ack`` to be low before its next request. The
link keeps forwarding through both resets.
