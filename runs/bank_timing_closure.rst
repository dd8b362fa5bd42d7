===================================
Bank timing closure at global route
===================================

The committed bank (bank-2) had +42.3 ps after placement and -55.6 ps after
global route. The flow has since gained a scan stage, which swaps every
flip-flop for a scan flip-flop and stitches the chains after global placement,
so the committed RTL was run again on the current flow as bank-2r. The figures
below compare against that run. Every run stopped after global route, used
three cores and kept the port budgets and the bank contract. Slack is at the
slow corner with ideal clocks, as in the runs table.

Cause
=====

In bank-2r the failing paths fell into two classes. The first ran from the
command input register through the macro arbitration to the address, write and
enable pins of the data macros at the far end of the band::

    op_q[26]_reg/QN (SDFHx1) -> INV -> AO32 (fanout 12) -> OR4 -> AND4 -> BUFx2 (fanout 14)
      -> NOR2 (fanout 11) -> AO221 -> BUFx3 -> BUFx3 -> BUFx5 (63.5 fF)
      -> u_data_pipe.g_half[1].g_beat[1].g_pair[1].u_sram.u_macro/addr_in[7]   slack -54.1

The arbiter decoded ``op_q``, read the deferral queue's head through its read
pointer and compared the input buffers' count, and its outcome settled about
430 ps into the cycle. The address, write and enable pins then had the rest of
the cycle to reach macros up to 100 um away. The second class started at the
single read-half flip-flop, which drove 576 multiplexer selects through a
buffer tree, and ran through each word's syndrome and the OR across the eight
words of the line to ``line_uncorrectable`` (-26.0 ps).

Changes
=======

bank-6 made the arbiter start from flip-flops only. The operation flags that
claim the macros are registered beside the command input register, the
deferral queue and the input line buffers shift towards a fixed head register,
and the forced write is registered. The hit read now selects last between the
hit's set and the access that the flip-flops already decide, and the macros'
write pin is driven with "no read in this cycle". The run also took the tag
hit compare against check bits of the search tag registered a cycle earlier,
the word parity taken from the 72 bits beside the syndrome, and ten copies of
the read-half select. Every macro pin class then had more than 140 ps of slack.
A ``keep`` attribute on the select's declaration did not stop synthesis from
merging the copies, so the read path got worse (-97.8 ps).

bank-7 put the attribute on the flip-flops' procedure, which kept all ten
copies. The worst placed path then ran from the check macro's ``rd_out``
through the syndrome and the OR across eight words (-27.5 ps placed). The
placement stage failed at its last command, because the placement script was
being changed in the tree during the run. It was not repeated, since bank-8
changed the same path.

bank-8 stored the corrected and uncorrectable flags of each word with the line
and moved the OR across the words into the send path. It was stopped during
synthesis. Synthesis of bank-6 and bank-7 had taken 613 s and 807 s against
25 s for the committed RTL. One word checker alone takes 89 s in ABC with the
parity beside the syndrome and 1 s without it. With the flags stored per word,
that parity saves one XOR level at most, so it was dropped.

bank-9 is bank-8 without the parity change. It met the goal with +56.6 ps and
no overflow, but three classes stayed within 71 ps: the word flags after the
check bytes' wire, the tag reads, and the send path from ``op_q`` through the
buffer decode, whose select reached its 32 loads 431 ps into the cycle.

bank-10 kept the data's own check bits as a net, so that the stored check bits,
which arrive from the middle of the band, would enter each syndrome last. The
placer then put that last XOR beside the check macros, and the wire moved to
the data side. The worst path lost 21 ps, so the change was taken out.

bank-11 ends the read cycle at the syndrome, which the line registers already
stored, and classifies the words in the send path from the stored syndromes.
The send path's buffer select is registered from ``cmd_op`` beside the command
input register. Every class except the tag reads then had more than 100 ps.
The tag reads, whose RTL no run changed, came out 25 ps lower than in bank-9
at +45.4 ps. bank-12 has the same function, with the word classification
written once for each buffer, and its RTL is the one in the tree. Synthesis
gave 41 fewer cells, and the same tag path came out at +61.1 ps. The 25 ps
between these three placements of one path is the spread to expect from a new
placement.

======= ================================== ============== ============== ======== ========= =========
Run     Change                             Placed WNS     Routed WNS     Overflow Cell area Instances
                                           / TNS (ps)     / TNS (ps)              (um2)
======= ================================== ============== ============== ======== ========= =========
bank-2r committed RTL, current flow        +26.3 / 0      -54.1 / -327.1 0        3,137.0   18,968
bank-6  arbiter from flip-flops            -32.2 / -166.8 -97.8 / -556.4 0        3,124.4   19,428
bank-7  read-half copies kept              -27.5 / -98.8  not run        not run  3,108.1   19,290
bank-8  word flags stored with the line    not run        not run        not run  not run   not run
bank-9  parity beside the syndrome dropped +75.1 / 0      +56.6 / 0      0        3,175.9   19,341
bank-10 data check bits kept as a net      +66.7 / 0      +35.3 / 0      0        3,173.9   19,307
bank-11 words classified in the send path  +59.6 / 0      +45.4 / 0      0        3,169.2   19,077
bank-12 classification written per buffer  +79.8 / 0      +61.1 / 0      0        3,163.0   19,027
======= ================================== ============== ============== ======== ========= =========

Cell area is the placed standard-cell area. Synthesis of bank-12 gives 16,115
cells and 4,919 flip-flops against 16,028 and 4,906 for the committed RTL, and
it takes 26 s. Hold with ideal clocks is -2.0 ps in bank-12.

The worst slack of each path class after global route is given below. In
bank-12 the macro pin classes gained between 29 and 244 ps over bank-2r, and
the data reads 173 ps. The ``cmd_op`` input lost 108 ps to the flag decodes
and keeps 183.4 ps. Only six endpoints have less than 100 ps, five after a tag
read and the hit counter's reset from ``rst_n`` (+86.5 ps).

============================== ======= ====== ======= =======
Path class                     bank-2r bank-9 bank-11 bank-12
============================== ======= ====== ======= =======
arbitration to data ``we_in``  -24.6   +194.1 +219.0  +138.3
arbitration to ``ce_in``       +29.9   +89.2  +152.2  +144.5
arbitration to ``addr_in``     -54.1   +161.4 +251.6  +189.6
line buffer to ``wd_in``       +164.9  +219.3 +203.7  +194.2
tag ``rd_out`` to any register +9.8    +70.6  +45.4   +61.1
data or check ``rd_out``       +27.1   +56.6  +216.5  +199.8
``cmd_op`` input               +291.4  +210.8 +181.6  +183.4
``din_beat`` input             +264.7  +209.6 +214.2  +212.3
``rst_n`` input                +79.7   +101.5 +109.0  +86.5
``sts_status`` output          +128.4  +132.8 +129.2  +139.8
``dout_beat`` output           +125.2  +109.3 +132.3  +124.3
============================== ======= ====== ======= =======

Worst path now
==============

The worst path of bank-12 runs from a tag macro through the entry select, the
syndrome and the uncorrectable decision to the poison bit of the status that a
READ_LINE reports::

    Fanout    Cap   Slew  Delay   Time   Description
         1    2.6    7.9  239.8  239.8 ^ u_tag_pipe.g_macro[0].u_sram.u_macro/rd_out[25] (fakeram7_256x34)
         1    1.1   16.8   23.2  263.0 ^ _18529_/Y (AND2x2_ASAP7_75t_L)
         3    9.8  128.8   63.8  326.9 ^ _18530_/Y (AO21x1_ASAP7_75t_L)
         3    3.0   24.3   73.8  400.6 v _18533_/Y (XNOR2x2_ASAP7_75t_L)
         2    2.4   22.2   41.2  441.8 ^ _18534_/Y (XNOR2x2_ASAP7_75t_L)
         1    1.1   14.2   43.5  485.4 v _18536_/Y (XNOR2x2_ASAP7_75t_L)
         2    2.3   21.0   38.3  523.7 ^ _18537_/Y (XNOR2x2_ASAP7_75t_L)
         4    3.5   24.4   50.5  574.2 v _18543_/Y (XNOR2x2_ASAP7_75t_L)
         9    8.1  106.1   56.1  630.2 ^ _18544_/Y (NAND2x1_ASAP7_75t_L)
         2    1.9   28.3   34.3  664.6 ^ _18643_/Y (OR3x1_ASAP7_75t_L)
         1    0.6   17.7   35.6  700.2 ^ _23730_/Y (AND4x1_ASAP7_75t_L)
         2    1.9   33.4   53.1  753.3 ^ _23731_/Y (AND5x1_ASAP7_75t_L)
         5    8.8  115.8   81.1  834.4 ^ _23749_/Y (AND4x1_ASAP7_75t_L)
         1    0.7   15.6   45.9  880.3 ^ _24419_/Y (OA21x2_ASAP7_75t_L)
                    15.6    0.1  880.4 ^ sts_status[25]_reg/D (SDFHx1_ASAP7_75t_L)
                          -28.5  941.5   library setup time
                                  61.1   slack (MET)

The same decision also reaches the swap buffer's poison bit (+63.4 ps), the
tag error counter (+64.1 ps) and the deferral slot (+65.7 ps). The syndrome is
ready at 574 ps, and the match against the 27 data columns takes five more
levels before the status merge. The path starts at a macro clock pin, so the
macros' clock insertion will take from its slack. It is the next path to
shorten if the clock tree leaves too little.

The pictures show bank-12 after placement and its global-route congestion,
with the macro pairs in the north and the logic band along the spine edge.

.. image:: img/bank12_place.png

.. image:: img/bank12_grt_congestion.png

Function
========

``tb/run_bench`` passed all 12 runs with the final RTL, and ``signoff run
signoff/bank.toml --only lock,design,bench`` passed lock, design and bench. A
scratch bench ran the committed bank beside the new one in all eight ways and
compared their ports every cycle, with the RTL assertions on. It passed 15
runs, the 12 bench runs and three more random seeds, with no difference. The
cluster bench injects no memory errors, so a second scratch bench flipped one
bit, or two at one time in twenty, of a random row in both banks' copies of a
random macro every 13 cycles. Six runs showed no difference between the banks
until the cluster bench stopped at its first poisoned response. The tag hit
compare was proved equal to the compare of the corrected entry for every
entry and search tag by a SAT proof in Yosys.

What was not checked
====================

No clock tree, detailed route, extraction or hold repair was run, so every
figure rests on ideal clocks and estimated wire parasitics. The worst path
starts at a macro clock pin, and the macros' clock insertion will take from
its slack. The macros' Liberty is a typical view only, derated by 10%, so
every figure that crosses a macro is an estimate. Hold with ideal clocks is
-2.0 ps, on ``din_beat`` inputs, as before. The error-injection bench and the
SAT proof are not part of the repository, so the word classification in the
send path and the tag hit compare have no check in CI with memory errors.
bank-7 and bank-8 did not reach global route, and the class figures come from
a second global route of each placed database with the flow's settings, which
reproduced the flow's own worst slack.
