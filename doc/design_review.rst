=============
Design review
=============

The design review of the cluster plan came before any design work and rests
on the requirements and the plan alone. It works concrete cases through the
plan step by step and lists only faults shown with a failing case. The plan
was then fixed, and the
specification carries the fixes. A second review of the fixed plan found the
cases R2-1 to R2-5. The cases P-1 to P-3 came from the first two placements of
the top, P-4 from the timing of its synthesized netlist and P-5 from the
mutant check, and their fixes change the plan.

The last column names the test or run that must cover each case. The results
are in the verification document and the run records.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A level-0 write hit in way 0 sends its beats east in the same two
       cycles in which a promoting level-1 hit in way 2, with partner way 0,
       was granted west slots. Each grant was checked against its own chain
       only, so two beats reach way 0's single ``din_`` port at once. A way
       that sends west while it demotes east meets the same fault on
       ``dout_``.
     - High
     - The scheduler also reserves every bank's ``din_`` and ``dout_`` port,
       cycle by cycle.
     - Mixed write hits and promoting read hits on neighbouring levels, with
       an assertion that no chain or bank port carries two beats in one
       cycle.
   * - DR-2
     - Two promoting read hits in way 2, to sets a and c and issued two
       cycles apart, both pick way 0 as partner. The second swap read
       overwrites way 0's swap buffer before the first demoted line has left,
       so set a of way 2 receives the line and tag of set c, and a dirty line
       is lost.
     - High
     - Every swap buffer has a busy bit, and the partner choice never takes a
       busy way.
     - Issue-pipeline model, and back-to-back promoting hits in one way.
   * - DR-3
     - With one output line register and a grant round trip of four cycles at
       level 0 (six at level 3), a stream of hits that all sit in one way
       gets at most one line every four cycles.
     - High
     - Two output line registers in each bank, grants issued from the hit
       status, and hit reads ahead of ``din_`` writes, which wait in an input
       buffer.
     - Sustained read-hit workload with every hit in one way, which must
       reach 2.0 cycles per line.
   * - DR-4
     - A promotion needed three commands on the single operation slot and
       held its tracker entry until the demoted line was written, about 22
       cycles at level 2. With 8 entries that allows one line every 2.75
       cycles.
     - High
     - One PROMOTE command sequences both ways, a promotion table that the
       issue check covers holds the promotions in flight, and a tracker entry
       retires with its response.
     - Workload that walks eight lines through each set so that most hits
       promote, at 8 tracker entries.
   * - DR-5
     - Many cores read one hot line at level 0. Each read waited for the
       older read of its set to retire, which gives one line every 11 cycles
       and fills the tracker.
     - Medium
     - A request waits only for older entries of its set that can still
       change it. A reported level-0 read hit releases the younger entries.
     - Hot-line run that checks data and throughput, and the issue-pipeline
       model.
   * - DR-6
     - After a reset of ``clk`` alone, fills owed for misses from before the
       reset arrive and are taken as the lines of new misses that reuse the
       entry numbers. A write-back cut between its beats makes the memory
       side read the next header as data. Ready outputs stayed high until the
       synchronous reset arrived, so a transfer completed at the reset edge
       and was lost.
     - High
     - A ``clk`` reset also resets the mesh and memory channels, whose peers
       drop partly sent transfers and owe nothing afterwards. A stray fill is
       accepted, dropped and counted. Every ``valid`` and ``ready`` output is
       gated by the asynchronously asserted reset.
     - Reset of ``clk`` alone with misses, fills and write-backs in flight,
       and an access in the first cycle after the reset ends.
   * - DR-7
     - With the registers on the ``cfg_clk`` side, ``cfg_rst_n`` alone reset
       the cluster number, so dirty victims went to another cluster's memory,
       and reset ``CTRL``, which started a drain that nobody asked for. A
       multi-bit field could also be sampled while it changed.
     - High
     - The configuration lives in the ``clk`` domain, is written only through
       the handshake from data captured with the request and is reset only
       by ``rst_n``.
       ``cfg_rst_n`` resets only the handshake, and the requester waits for
       the acknowledge to fall after its own reset. The cluster number comes
       from strap pins.
     - Reset of ``cfg_rst_n`` alone in mid-traffic, with every register and
       every write-back address checked.
   * - DR-8
     - Searches issued after the last flush of a draining way were still
       sent to it. Its clock gate closed when the flush reported done, so
       their statuses never came back and their entries hung. Once the way
       was switched on again, those statuses would have answered other
       entries.
     - High
     - The way leaves the search mask after its last flush, and its gate
       closes only when the bank reports idle, with its queue empty, its
       statuses sent and its credits returned.
     - Drain of way 7 under full search traffic, and the message model.
   * - DR-9
     - A short interval or a ``CTRL`` write during the drain of way 7 could
       switch way 7 on while its flush walker ran. The walker then gated a
       way that was a fill target, and dirty data written there was lost.
     - High
     - One change runs at a time. Interval decisions and changes of the way
       count wait until a running drain has closed its gate.
     - Message model, and a run with an interval shorter than a drain.
   * - DR-10
     - A 16-bit hit counter saturates within a long interval and hides a way
       with a small share of the hits. A gated bank cannot clear its counter.
     - Medium
     - ``INTERVAL`` is at most 2^20 cycles, hit counters have 20 bits, and a
       way that is off counts as zero.
     - Way-adaptation run with the longest interval and a way switched off
       and on again.
   * - DR-11
     - The fixed widths alone take about 11,000 top cells, so the rule of
       bringing the top nearest 17,000 cells sets the tracker to 8 entries.
       With entries held until the swap was written, the throughput needed
       about 10.
     - High
     - Entries retire with their response (DR-4), so 8 entries held about
       15 cycles carry one line every two cycles. The top's planned cell
       count is corrected after the first synthesis, and nothing is cut or
       added to meet it.
     - Sustained workloads at 8 tracker entries, and the cell count of the
       first synthesis.
   * - DR-12
     - The given macro powers make about 2.9 W/mm2 over a bank's macros,
       which puts the cluster's drop at 2.4% or more, above its share of
       2.0%. The drop along a bank's M5 straps between the cluster's via
       stacks fell in neither level's analysis.
     - Medium
     - The drop is shared as 0.5% in a bank and 2.5% at the cluster. Feed
       points are micro-bump sites at a pitch of 50 um or less, and via
       stacks join every bank M5 strap at most 40 um apart.
     - The ``ir`` check at both levels, and an IR record that states the
       feed-point pitch.
   * - DR-13
     - The credit loop to level 3 and back takes 5 to 6 cycles, so a search
       queue of four entries allows only 0.67 to 0.8 searches a cycle.
     - Medium
     - The search queue has eight entries, more than the credit round trip.
     - Back-to-back misses and hits that check the issue rate at level 3.
   * - DR-14
     - The macros take about 160 um of the 228 um bank width, which leaves
       about 13.7 um a pin channel. A macro pair that shares nothing needs
       about 16 um of M3 and M5 tracks, and the macro inputs need hold
       buffers at the channel mouths.
     - Medium
     - The two macros of a pair hold the same slot of the two halves, share
       address and write data, and select their read data in the channel.
       Channels are at least 12 um wide.
     - The bank's global-route congestion map and its layout picture.
   * - R2-1
     - A slow way returned its status late, after the tracker entry had
       retired and been given to a new request. The late status was taken
       for the new owner's, which gave a false miss and a stale second copy
       of the line.
     - High
     - An entry retires only when every way that it searched has returned
       its status and its response has been granted. The issue-pipeline
       model includes queues of unequal delay and the reuse of entries.
     - Run with a deep search queue at level 3 and reuse of tracker entries.
   * - R2-2
     - Hit reads delayed a line write while beats on ``din_`` kept arriving,
       and ``din_`` cannot be stalled, so the single input line buffer was
       overwritten.
     - High
     - Two input line buffers and a beat staging register. When both buffers
       are full, the oldest write takes the macros before any hit read, and
       a delayed hit reports its status only when its read starts.
     - Promotion-heavy run with back-to-back hits in the partner way.
   * - R2-3
     - An uncorrectable ECC error was only counted, so corrupt data was
       returned and written back as good. An uncorrectable tag could also
       make the way that holds a dirty line report a miss.
     - High
     - The specification's section "Uncorrectable errors" applies. The poison
       bit travels with responses, swaps and ``evict_hdr``. A bad tag entry
       makes its way report ``tag_error``, which the controller does not take
       for a miss, and if no other way hits, the request gets an error
       response with no memory read.
     - The ``registers`` run, which stores errors through ECC_INJECT (P-5).
   * - R2-4
     - The 3% ECO allowance cannot speed up the 576 link paths, the two
       338-bit chains and the bank's 576-bit read paths if the base just
       meets 1.0 ns. Changing one cell on each link path alone is 576 cells,
       more than 3% of the 17,000 to 20,000 top cells.
     - High
     - The link, the chains and the bank's data paths are implemented
       against 0.952 ns from the first placement, so that they need no ECO
       change. Both routed databases are timed at 0.952 ns before freeze,
       and the repairs are estimated against the 3% allowance.
     - Timing of both routed databases at 0.952 ns before freeze. Open until
       those databases exist.
   * - R2-5
     - After a ``clk`` reset, an old fill could be taken as the answer to a
       new request that reused the tracker entry.
     - High
     - The memory side discards every read requested before the reset and
       never returns its fill afterwards, as the interface document and the
       integration notes state. The testbench's memory model does so.
     - The ``clk`` reset run.
   * - P-1
     - A hit status of level 1 crosses about 300 um to the controller and then
       passes the whole grant decision in the same cycle. At placement the
       path fails by 676 ps, and from the spine's status stage by 842 ps. The
       completion of a promotion and the credit update fail in the same way.
     - High
     - The controller registers every status where it enters, which makes the
       read-hit latency 11 and 15 cycles, exactly the limits. A fresh
       promotion from levels 1 to 3 ranks below the other classes, so that no
       grant waits for its status lookup, and the promotion table, the busy
       bits and the round-robin bits are written one cycle after a grant.
     - Latency run, sustained workloads, and the next placement of the top.
   * - P-2
     - ``init_done`` leaves the controller at the west end, gates
       ``fill_ready`` at the east end and is gated there by the west reset
       synchronizer, so the path crosses the die twice and fails by 2.8 ns.
     - High
     - ``memif`` keeps a registered copy of ``init_done`` and gates its ports
       with a ``clk`` reset synchronizer of its own.
     - Reset of ``clk`` alone, and the next placement of the top.
   * - P-3
     - Synthesis merges the eight flip-flops that release the ways' resets
       into one at the west end, and ``way_en`` also comes from there, so
       each way's reset and clock enable cross the die from one place.
     - Medium
     - Each way has its own last flip-flop for ``rst_n`` and for ``way_en``
       in the spine, built so that synthesis cannot merge the eight.
     - The flip-flop names in the synthesized netlist, and the next placement
       of the top.
   * - P-4
     - With the status registers in place, the grant of the classes from
       PROMOTE to READ_MEM still ran from the candidate registers through the
       partner choice, the reservation checks and the priority to the
       reservation windows, the operation slot and the promotion table in
       one cycle. Before placement it kept +176 ps at the slow corner, and a
       path inside one column needs about +250 ps to survive placement.
     - High
     - PROMOTE, SEND fill and the writes, which choose a partner or check
       the most reservations, are arbitrated over two cycles. The first
       chooses the partner and checks the reservations one cycle ahead and
       registers one selection, and the second checks the selection again
       and grants it. These grants from an entry take one cycle more.
       Read-hit latency and throughput are unchanged.
     - Latency, workload, promotion and evict runs, random runs with several
       seeds, and the timing of the synthesized top.
   * - P-5
     - The mutant check caught 24 of 30 faults at the top and 19 of 30 in the
       bank, against 26. Most bank survivors act only on a stored word or
       tag entry with an error: the SEC-DED checker and corrector, the error
       flags and counters, and the tag difference and search check bits of
       the hit decision. Every line write is encoded inside the bank, so no
       port can store an error, and the testbench may not reach inside the
       design. The poisoning and error responses of R2-3 had no test for the
       same reason.
     - Medium
     - The register file gains ECC_INJECT, which makes the next line that a
       chosen way receives, or every line while it is armed, store one or
       two flipped bits in a data word or in the tag entry. The request
       travels as a field of the bank operation, and the bank flips the bits
       after its encoders with a registered mask, so the write path to the
       macros is unchanged.
     - The ``registers`` run, which injects single and double errors into
       data words and tag entries and checks the responses, write-backs and
       both counters, and the mutant check at both levels.

Review of the grid and clock changes for closure
================================================

A review of the changed plan, read against the requirements alone, weighed
two changes proposed for the top's next run. The first was the grid of the
record "Cluster top, IR drop" (run C there): rows of four 2.0 um M8 straps
under every bump row, a smaller halo for the ways' macro grid and the
link's pins on every third M6 track. The second fed each level's ways from
a buffer of their own at the trunk's node rather than from the level's tap.
The cases F-1 to F-10 concern the grid and C-1 to C-6 the clock. The plan
now takes only the smaller halo (F-6 applies to it). The rows under the
bump rows wait for a design that keeps them off the spine (F-3) and the
link on every fourth track (F-4), and the ways stay on their taps (C-2).

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Run C leaves 2.73% on VSS at the ways, 3.23% with the bank's share,
       against 2.5% and 3%. The VSS bump rows end 47 um from the north edge
       and 43 um from the east edge.
     - High
     - Open. A grid that meets 2.5% on both nets under the spread model
       comes before the rows change.
     - The cluster's ``ir`` check and the IR study on the next routed top.
   * - F-2
     - The record does not say whether the strap drop inside a way is part
       of the bank's share, and run C was not studied with the north row and
       the stack limit as planned.
     - Medium
     - Open with F-1. The next IR study lists strap, M8, M9 and stack drops
       separately on the grid as built.
     - The IR study on the next routed top.
   * - F-3
     - Rows every 25 um put two bands of 11.4 um over the 40 um spine, which
       takes more than half of the spine's M6 where the spine is already 62%
       full on M6 and over 80% on M2 and M4.
     - High
     - The rows change is held back. Rows stay over the bank rows only.
     - Global route of the next top run, spine congestion report.
   * - F-4
     - The link on every third M6 track was routed once and detoured, and
       its pins are frozen for the ECO.
     - High
     - The link stays on every fourth track.
     - ``link_eastbound`` and ``link_westbound`` at global route.
   * - F-5
     - The bump rows and M9 straps count from the cluster's own origin. The
       cluster is 1,006 um wide and about 335 um tall, neither a multiple of
       50 um, so a uniform chip bump grid would meet each copy at a
       different offset.
     - Medium
     - The integration guide states that the bump sites are the cluster's
       own, written with the floorplan, and that the chip's bump map must
       follow them for each copy.
     - Integration guide, power section.
   * - F-6
     - With the smaller halo, the top's M5 straps end 0.81 um from each way
       and the edge rails get stacks about 1.08 um from the way's pin edge.
     - Medium
     - Taken. Detailed routing must show no pin access error at the ways.
     - Detailed route and the ``drc`` check of the next top run.
   * - F-7
     - The rule that keeps pins out of the stack bands is written for the
       link only, not for the other ports on M5 to M7.
     - Low
     - Open. No row moved, so the pins keep their places.
     - The ``drc`` check at the pins.
   * - F-8
     - The outline figures of the plan (333 um) and of the grid (a north edge
       at 334.5 um) disagree.
     - Medium
     - Open. The floorplan's log gives the die as built.
     - The floorplan stage's log.
   * - F-9
     - The plan's table of checked figures holds none of the grid's new
       settings.
     - Low
     - Open.
     - The landing checks.
   * - F-10
     - The plan gives no width or current rule for the 2.0 um M8 and 1.6 um
       M9 straps or the six-cut stacks on the 0.12 um bank straps.
     - Low
     - Open. The ``drc`` check covers the widths, and ASAP7 gives no current
       limits.
     - The ``drc`` check of the next top run.
   * - C-1
     - The way's delay cells are chosen at the slow corner while hold is
       checked at the fast one, where the cell-heavy way branch and the
       wire-heavy tap branch drift apart. No limit stops the step.
     - High
     - Open. The clock stage reports each way pin at both corners, and hold
       is repaired after the tree.
     - ``cts_ways.rpt`` and hold at FF in ``func`` and ``shift``.
   * - C-2
     - Fed from the node, a way shares only the trunk above the node with
       its level's registers. Both feed buffers, their wires and the tap
       leave the common path, which costs about 10 ps of setup and hold
       for each 100 ps on each side at 5% derate. The taps' latency is set
       by the controller's tree in any case, so the feed from the node gains
       little.
     - Medium
     - Taken. The ways stay on their level's tap. The node feed remains as
       a setting for the clock study only.
     - ``flow/studies/clock_variants.tcl``.
   * - C-3
     - The bank's registers spread over 56 ps, so balancing a way to their
       mean can leave its port registers off by about 28 ps.
     - Medium
     - The step reads the insertion delay of each corner from the way's
       timing view and prints the value it uses.
     - ``cts_ways.rpt`` and the ``clocks`` check.
   * - C-4
     - The plan gives no target for the top's clock latency, and the port
       budgets depend on it.
     - Medium
     - Open. The port budgets count from the registers' mean arrival, as the
       constraints state, and the runs record the mean at each corner.
     - Run records of the clock stage.
   * - C-5
     - The feed wires from the nodes run through the spine without a layer
       or spacing rule.
     - Medium
     - Open.
     - Clock slew in the ``clocks`` check.
   * - C-6
     - The clock plan said the tree builder takes the way's insertion delay
       from its view, which conflicts with ways fed by hand.
     - Low
     - Taken. The plan now says that the ways' pins leave ``clk`` before the
       tree is built and are balanced by the step.
     - The clock stage's log.

Review of the spine regions and the clock balance by threshold voltage
======================================================================

A second review of the changed plan, read against the requirements alone,
weighed two changes. The first splits the spine into five placement
regions: a band 30 um wide at the middle channel for the stage registers
of both chains and of the status return, and one column for each level's
decode, tap and merge cells (record "Cluster top, placement of the spine's
chains"). The second balances the clock taps in the final stage by the
threshold voltage of each tap's own cells (record "Cluster top, detailed
route and clock balance"). The cases S-1 to S-6 concern the regions and V-1
to V-8 the balance. The balance is in the flow of release 1.0. The regions
are not: they wait on the branch ``spine-flow`` for run route-5, whose
placement and clock stage answer S-1, S-5 and S-6.

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 32 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The band holds every stage register with its reset gate under a spine
       that is already about 80% full on M4 and M6, with no room left for
       hold buffers or ECO resizing.
     - Medium
     - The placement report gives the band 1,628.1 um2 for 1,059 cells of
       372.2 um2 (22.9%). Routing through the band is open until route-5's
       global route.
     - ``place_regions.rpt`` and the spine's congestion report.
   * - S-2
     - The structural rule could catch registers that are no stage, such as
       ``memif``'s eviction port register or the link's stages.
     - Medium
     - Taken. The step searches only the spine's own cells, so ``memif``
       and the link keep their regions. It writes every stage register and
       every other spine register to ``spine_stages.txt``: 538 westbound,
       471 eastbound and 32 others on route-4's scan database.
     - ``spine_stages.txt``.
   * - S-3
     - Cones that follow scan inputs would make the match depend on the scan
       order.
     - Medium
     - Taken. The cone search skips the clock, scan input and scan enable
       pins, and the chains are stitched only after global placement.
     - The study's log.
   * - S-4
     - A merge cell whose cone reaches two levels, or a broadcast cell that
       reaches all ways, has no column under the plan's rule.
     - Medium
     - Open in the plan's text. The step puts a westbound chain cell at the
       level of its last way source, an eastbound one at the level of its
       last way source on the east, and any other cell at the westmost level
       that it reads or drives.
     - The per-region cell counts of the step.
   * - S-5
     - The band lies at the split between the level 1 and level 2 taps, so
       its registers hang on two branches without a common path after the
       split, under 5% OCV.
     - Medium
     - Open. Route-5's clock stage and global route show the paths across
       the split.
     - The ``slack`` check at both corners.
   * - S-6
     - The plan does not give the region type, and the trunk, its split and
       the ways' reset flops may find no place in a full band.
     - Medium
     - The regions are inclusive, so other cells may stand in them. Route-5's
       clock stage shows where the trunk lands.
     - ``check_placement`` after each stage.
   * - V-1
     - Nothing shows that swaps alone recover the drift of about 100 ps after
       routing.
     - High
     - Closed by run route-4. The swaps took the taps' spread at SS from
       101.1 to 9.1 ps, and the controller and ``memif`` taps have 3 and 5
       delay cells and their trees to swap.
     - ``reports/clock_balance.rpt``.
   * - V-2
     - The balance aims at SS only, so the taps can stand apart at FF, where
       hold is judged.
     - High
     - Open. Hold at the final stage is -7.8 ps, and the taps' spread at FF
       was not read.
     - The ``slack`` and ``clocks`` checks at FF.
   * - V-3
     - SLVT clock cells count against the SLVT cap and the ECO's headroom.
     - Medium
     - Closed by figure. The balance swapped 97 cells, and the base top holds
       1,917 SLVT cells (2.0%) against 15% at freeze and 25% at sign-off.
     - ``make figures``.
   * - V-4
     - Swapping part of a tree or a shared trunk buffer moves part of a tap
       or several taps, and "a few ps" cannot be tested.
     - Medium
     - Taken. The step swaps only a tap's own delay cells and whole levels
       of its tree, never the trunk, stops within 4 ps of the mean or when
       no level fits, and runs three rounds at most. Level 1 stopped 6.1 ps
       from the mean in route-4.
     - ``reports/clock_balance.rpt``.
   * - V-5
     - The ways' clock pins are not aimed again after the route and the
       swaps, so the skew between bank and top registers goes unchecked.
     - High
     - Open. The balance moved the registers' mean by 2.7 ps. The ways'
       pins against their targets after the route were not read.
     - Flat timing and the ``slack`` check.
   * - V-6
     - An RVT swap in a large tree can push the clock's transition over its
       limit.
     - Medium
     - Open until the ``clocks`` and ``electrical`` checks of route-4 are
       read.
     - The ``clocks`` check (clock slew at TT).
   * - V-7
     - The ECO must not run the balance again, and a frozen check that does
       not compare masters would miss a Vt change on a clock cell.
     - Medium
     - Taken. The ECO round swaps data-path cells only and leaves the clock
       network as the base has it. Whether the frozen check compares masters
       is the tool's, and no whole run of ``signoff/cluster_eco.toml`` has
       been made.
     - ``scripts/eco_touched`` and the ``frozen`` check.
   * - V-8
     - A single cell of another flavour between its neighbours can leave
       narrow implant shapes.
     - Low
     - Closed by run route-4's DRC, which found no judged marker in its 687
       windows.
     - The ``drc`` check.

Review of the spread at the spine's region edges, the setup guard of the clock balance and the power grid for the IR limit
==========================================================================================================================

A third review of the changed plan, read against the requirements alone,
weighed three changes. The first spreads the spine's cells that gather at an
edge between two spine regions over 30 um after global placement. The
second undoes a round of the clock balance by threshold voltage whose swaps
leave worse setup, and stops the balance there. The third is the grid of the
record "Cluster top, power grid for the IR limit", with eight rows of via
stacks over each bank row and two over the spine, a group of five M9 straps
under each bump column and a bump lattice of 24 um. The review read the
plan's text, not the runs or the scripts. The cases S-7 to S-10 concern the
spread, V-9 to V-12 the guard and F-11 to F-14 the grid. The spread and
the guard are in the flow that run route-6 used. The grid is in the flow
as grid L, with the changes that F-11 and F-12 ask for, and run grid3 took
it to global route (record "Cluster top, power grid for the IR limit").

The spread can stay once the plan states its edges and windows. The guard
must also weigh hold and the link before it stays. The two rows over the
spine do not meet the condition of F-3, and the new rows leave the link too
little room over the macro band. F-7, F-9 and F-10 apply to the new rows as
they did to run C, and V-2 and V-5 stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 32 14 7 25 16

   * - Case
     - Failing case
     - Requirement
     - Severity
     - Fix
     - Covered by
   * - S-7
     - The spread acts only at an edge between two spine regions. Level 0's
       westbound chain cells are drawn toward the controller as level 1's
       are drawn toward level 0, but the edge of level 0's column at the
       controller column is no such edge, nor is that of level 3's column
       at ``memif``. The west end is also the spine's fullest point, with
       about 1,180 wires against 1,450 tracks of M4 and M6.
     - DRC at sign-off of the base
     - Medium
     - Open. The step spreads at these two edges too, or its report shows
       that no pile forms there. Partly done: on run route-10's placement
       the study ``flow/studies/spine_edge_counts.tcl`` finds 6 spine cells in the 2 um
       at the controller column's edge and 7 at the ``memif`` column's,
       against 86 to 92 at the shared edges after the spread and 229 in
       the fullest 2 um of any spine region. The placement step does not
       report it yet.
     - Cell counts at each edge after placement, and the top's detailed
       route.
   * - S-8
     - The plan does not say on which side of an edge the 30 um lie. If
       each group spreads inside its own region, the groups at the band's
       west and east edges are each spread over the whole 30 um band and
       laid over each other in opposite orders. If a group spreads across
       the edge, its cells leave their region, and a legalizer that holds
       region members to their region puts them back at the edge.
     - DRC at sign-off of the base
     - Medium
     - Needs a change. The plan states that a group spreads inside its own
       region, away from the edge, over at most half of the band's width
       inside the band, and that legalization keeps the regions. Partly
       done: the plan now states that a group spreads inside its own
       region and that no cell leaves it, but in the stage band both groups
       still spread over the whole band, so the case stays open.
     - The step's count of moved cells at each edge, and
       ``check_placement``.
   * - S-9
     - Nothing that CI runs would have caught route-5's 490 cells in 2 um.
       The floorplan check holds no figure for the cell density at the
       region edges, and the fault showed only in the detailed route, which
       runs outside CI.
     - CI holds the placed design to the floorplan targets
     - Low
     - Open. The placement step reports the largest cell count in a 2 um
       strip at each region edge, and the floorplan check holds it to a
       limit and is seen once to fail on a placement without the spread.
     - ``scripts/check_floorplan`` in CI.
   * - S-10
     - The spread moves a chain cell up to 30 um away from the next level.
       A chain cell lies on the line between its source and its sink, so
       the wire that it gains on one side it loses on the other, and the
       chain's length across the edge does not change.
     - Wide paths at 0.952 ns with at most 3% of a level touched by ECO
     - Low
     - Accepted. The timing of the chains at both periods shows any cost.
     - The ``slack`` check, and the top's timing at 0.952 ns.
   * - V-9
     - The guard weighs setup alone. A round that makes a capture tap later
       improves setup on the paths that end under that tap, takes that
       skew from their hold at FF, and is kept. Hold at the final stage
       already stood at -7.8 ps (V-2), and the plan names no hold repair
       after the balance, which would add cells to a routed design.
     - Hold at FF with 10 ps uncertainty, in both modes
     - High
     - Needs a change. A round stays only when setup at SS and hold at FF,
       in ``func`` and ``shift``, are both no worse, and the balance report
       gives both for each round. Partly done: a round is now also undone
       when it costs worst hold in ``func`` over both corners, and the
       report gives both. Done in the flow of run route-7: a round is
       also undone when it costs hold in ``shift``, and the report gives
       that figure for each round. In route-7 the guard kept no round.
     - ``reports/clock_balance.rpt`` and the ``slack`` check at FF.
   * - V-10
     - "Worse setup" names no measure. WNS and TNS can move in opposite
       directions, and the plan does not say at which period, corner and
       mode a round is judged. The clock tree is frozen for the ECO, so a
       round judged at 1.0 ns alone sets the skew that the 0.952 ns
       revision must close with.
     - Setup at 1.0 GHz, and at 1.05 GHz with the clock tree frozen
     - Medium
     - Needs a change. The plan names the measure, for example WNS and TNS
       of ``clk`` in ``func`` at SS, at 1.0 and at 0.952 ns. Partly done:
       the plan now names worst setup and worst hold in ``func`` over the
       slow and fast corners at the flow's period, with a tolerance of
       4 ps. Done in the flow of run route-7: a round is also undone when
       it loses more than 1% of TNS, or worst setup at 0.952 ns, and the
       report gives both periods for each round.
     - ``reports/clock_balance.rpt``.
   * - V-11
     - Once the first round is undone, every tap keeps the spread that the
       route left, about 100 ps in route-4 by the plan's figure. The
       controller and ``memif`` taps carry the link's two stages at
       opposite ends of the trunk, which the clock plan requires to be
       balanced end to end. The link crosses about 950 um in one cycle,
       and its 576 paths can take no ECO change (R2-4). The guard weighs
       the worst path, so a skew that costs the link slack but leaves the
       worst path alone passes.
     - Pass-through in exactly two stages, at most 3% of a level touched by
       ECO
     - High
     - Needs a change. The column taps are balanced whatever the rounds
       do, or the guard judges each tap's swaps on their own. The report
       gives the column taps' skew and the link's slack at 0.952 ns after
       the balance. Done in the flow of run route-7: when a round is
       undone, the controller and ``memif`` taps' swaps are judged on their
       own, and each round's report gives both link directions' slack at
       0.952 ns.
     - ``link_eastbound`` and ``link_westbound`` at 0.952 ns, and
       ``reports/clock_balance.rpt``.
   * - V-12
     - Keeping the level 0 and 3 taps late, by the 55 ps that the undone
       round took off, moves the registers' mean, from which the port
       budgets count (C-4), by a share of 55 ps that the plan does not
       state. The port registers in the columns move against the mean by
       that share, and every input and output budget moves with them.
     - I/O budgets as shares of the period, skew at port registers
     - Medium
     - The balance report gives the registers' mean and each port
       group's skew against it before and after the guard. Done in the flow
       of run route-7: for each round the report gives the registers' mean
       at SS and FF, each tap's offset from it, and each port group's worst
       offset with its count over the limit.
     - The port budget and skew checks of the sign-off.
   * - F-11
     - The two rows over the spine take between 4 um (their stacks) and
       6 um (the pins' keep-out) of M6 each, which is 125 to 185 of the
       spine's 620 M6 tracks. If they run the spine's length like the rows
       over the banks, the west end's 1,180 wires meet 1,265 to 1,325
       tracks of M4 and M6, 89% to 93% full against 81% in the plan. F-3
       held rows over the spine back until a design keeps them off it, and
       this grid does not.
     - Top signals on M1 to M7, M8 and M9 for power, DRC at sign-off
     - High
     - Needs a change, or a route that shows room. The plan gives the
       rows' heights in the spine, and the top's global route with this
       grid shows no M6 overflow at the spine's west end and region edges.
       One row on the centre line halves the loss and gives the spine's
       straps the drop of a 40 um span fed at both ends, four times that
       of two rows at its quarter points. Grid L has that one row. Run
       route-9's global route with it left no overflow, with the fullest
       10 um slice of the spine at 89.5% of its M2, M4 and M6, and its
       detailed route ended with one M2 spacing violation at a way's edge.
     - Spine congestion report of the top's global route.
   * - F-12
     - Rows 17.3 um apart put five rows in the link's band of about 89 um
       over the macro band. At the link's step of four tracks the band then
       holds about 230 pins, not 288. The band must grow to about 110 um
       and reach about 24 um over the bank's 54 um logic band, which the
       plan's section "Spine and link" leaves to the spine's overflow.
     - Pass-through of 288 bits in each direction
     - Medium
     - Needs a change. The plan states the link band's height with the new
       rows and the M6 that stays free over each logic band for the spine.
     - Global route of the top, with the link paths and the spine
       congestion report.
   * - F-13
     - The plan gives a drop only for the bank's straps, 2.9 mV (0.5%) over
       17.3 um. It no longer shares the rest of the cluster's 2.5% among
       M8, M9, the stacks and the bump pads, and states no figure for the
       grid as a whole. The failing case of F-1, 2.73% on VSS at the ways,
       stands until a run builds this grid.
     - Static IR drop within 3% per rail, shared between the levels
     - High
     - Open. The first top run with this grid shows at most 2.5% on both
       nets at the ways and in the spine, and 3% with the bank's share,
       with the strap, M8, M9 and stack drops listed apart (F-2).
     - The cluster's ``ir`` check and the IR study of that run.
   * - F-14
     - The 24 um lattice does not divide the die. With each net within
       36 um of every edge, the first column stands 10 to 12 um from the
       west edge, so the columns of two clusters that abut in a mesh row
       meet 22 um apart, not 24 um. Each net keeps 46 um across the
       boundary, within the 50 um of DR-12. The plan does not give the
       first site's offset from the corner.
     - The chip carries 128 clusters
     - Low
     - Open with F-5. The plan states the offset, and the integration guide
       gives the step at the boundary for the chip's bump map.
     - Integration guide, power section.
