=========================
Bank sign-off, first pass
=========================

This record gives the first whole ``signoff run`` of the bank, on the routed
database, GDS, netlist and parasitics of the bank's final run (record
``bank_backend.rst``), with every check in both modes at the slow and fast
corners. The command was ``signoff run signoff/bank.toml -j 8``, and it ended
with SIGNOFF FAIL: 22 checks passed, five failed and the mutants stayed open.

Results
=======

============= ======== ===========================================================
Check         Verdict  Figure or cause
============= ======== ===========================================================
lock          pass     the limits equal the locked copy
design        pass     14 of 14 items
bench         pass     15 of 15 items; 2.00 cycles per line, latency 11 and 15
coverage      pass     lines and branches above 90%
mutants       open     19 of 30 over all modules, 19 of 20 in control logic
gatesim       fail     every run, from ``cfg_ack`` high while ``cfg_rst_n`` is low
size          pass     16,115 synthesized cells against 44,000 planned
equiv         pass     the final netlist equals the synthesized one
rtl           pass     the final netlist matches the RTL
structure     fail     six unread ``din_beat`` bits and one constant ``dout_beat`` bit
placement     pass     4 of 4 items
macros        pass     15 of 15 items
grid          pass     7 of 7 items
routing       fail     3 router violations on M4 (two spacing, one short)
drc           pass     3 of 3 items, on 65 of 322 windows
lvs           pass     traced from the GDS's metal and vias to the cells' pins
power         pass     78.1 mW
ir            pass     0.31% on VDD and 0.24% on VSS, against 0.5%
corners       pass     11 of 11 items
parasitics    pass     3 of 3 items
slack         fail     setup -40.9 ps in func at SS, hold -11.6 ps at FF in both modes
clocks        pass     10 of 10 items
electrical    pass     13 of 13 items
sdc           pass     22 of 22 items
constrained   pass     19 of 19 items
exceptions    pass     3 of 3 items
crossings     pass     4 of 4 items
record        fail     ``runs/signoff.csv`` had no row for the bank; a run with
                       ``--record`` on the checks that give the figures wrote it
============= ======== ===========================================================

Causes and fixes
================

The gate-level runs start from random and all-ones flip-flop states. The
register port's ``cfg_ack`` came from a flip-flop with a synchronous reset, so
it stayed high until the first ``cfg_clk`` edge after ``cfg_rst_n`` fell::

    BENCH FAIL, after: [6.37 ns, cycle 6] workload: cfg_ack is not low while cfg_rst_n is asserted

The RTL now gates ``cfg_ack`` with the ``cfg_clk`` synchronizer's output, as
every other handshake output is gated, in the commit after this run. A rerun
of the check alone on the same bank then passed 10 of its 24 items. The
others fail because the gate-level runs also start the macros from random
contents, while the RTL runs start them from zeros, which are valid code
words. Write acknowledges and read responses then carry the error bit, and
write-backs the poison bit::

    workload: write id 0 answered with header 3000
    evict: write-back 00000733de87002d is marked poisoned, but no written line can be
    reset_clk: read id 2a line 001700002d: error bit 1, expected 0

The cause inside the RTL is not yet found. It may be of the same family as
the ECC counts of never-written lines in the pending list. The next step is a
bench option that fills the macros' models with random contents, so that the
RTL runs show it too and can be traced.

The structure check found the beat's destination fields (bits 0 to 5 of
``din_beat``), which the spine reads and the bank does not, and the raw flag
of ``dout_beat`` (bit 48), which a bank always sends as 0. They are now
listed under ``[[allow]]`` with their reasons, and ``--only structure`` passes.

The one setup miss is the way's enable at the clock gate, which stands at the
clock root, while the port budget counts from the registers' mean clock
arrival::

    0.3466 ^ u_line_buffers.slot[0][938]_reg/CLK   mean arrival, reference of the budget
    0.9466 ^ input external delay                   60% of the period
    0.9748 ^ u_clock_gate.u_cell/ENA                data arrival
    0.9339                                          data required, slack -40.9 ps

The enable needs a register of its own on the free-running clock inside the
bank, or a budget that follows from its source, the way's own flip-flop in
the spine beside the bank's pins. Neither is done yet.

The hold misses are 22 macro write-data inputs, where the macro's clock
buffer below its pin delays the capture clock by about 55 ps after the
registers' leaves, and extraction added more than the estimate had::

    0.2608 v ...g_pair[0].u_sram.u_macro/wd_in[40]    data arrival
    0.2173 ^ ...g_pair[0].u_sram.u_macro/clk           capture clock     slack -11.6 ps

The router's three violations stayed through its last passes, at two tag
macro corners and one data macro pin.

What was not checked
====================

The SRAM macros have typical timing views only, so every path through them is
an estimate. DRC ran on 65 of the die's 322 windows, as the check draws them,
and LVS traces the GDS to the cells' pins without device extraction, since
the kit has no LVS deck. The bank's own scan shift simulation (``make scan``)
passed all ten chains on the routed netlist, which ``signoff`` does not
trace.
