# Kokako-LLC cluster

Kokako-LLC is one 256 KB bank cluster of the last-level cache of a 128-core
server processor, built on ASAP7 for a 1.0 GHz clock and later raised to
1.05 GHz by timing ECO. It holds 8 ways of 512 sets with 64-byte lines. Each
way is one copy of the hardened partition `llc_bank` with 12 SRAM macros, and
the ways are ranked in four levels by their distance from the controller. The
controller searches all enabled ways at once, answers from the nearest hit,
promotes a hit line one level closer by swapping it, fills misses into the
farthest enabled level and switches far ways off when they earn too few hits.
The mesh link passes through the cluster with two register stages in each
direction.

![The routed cluster](runs/img/cluster_route13_final.png)

The picture shows the cluster after the final stage of run route-13, with
north up and the clock and mesh pins on the west edge. The
eight ways stand in two rows of four, with the spine between the rows, the
controller column in the west and the memory interface column in the east.
The link's M6 wires cross the ways, and the M8 and M9 power straps cover the
die. The record "Bank back end to GDS and views" shows one way on its own.

## Release 1.0

Release 1.0 is commit `fd70f27`. The commit after it only names it here.
`make signoff` on a clean checkout of it rebuilds both levels and both
revisions, runs the ECO rounds, the scan shift simulations, flat timing,
the level figures and the ECO touch counts, and then `signoff` on all four
configurations. `make handoff` then writes the views of each revision and
level into `build/handoff`, and the integration guide in `doc/` tells chip
integration how to use them.

The release goes out from the best routed databases, and it is signed off
only in part. The release's bank passed its whole sign-off at 1.0 GHz and,
after its ECO, at 1.05 GHz. The top is not signed off at either speed: it misses setup
by about 350 ps at 1.0 GHz and by about 395 ps at 1.05 GHz, on paths that
run from a way or a spine stage across up to 600 um of the spine to the
controller or a far way.

Main has moved on since release 1.0. Its RTL mends five port defects
(section "RTL"). Its flow fences the spine's stage registers and level
cells and spreads them at the regions' edges, and its functional
constraints drop setup through the ways' scan pins. It builds the power
grid L of the record "Cluster top, power grid for the IR limit". It repairs
transitions and hold on the extracted route before the final stage (stage
`6_repair`) and starts that repair's route again in a new session when the
router stops on a pin without an access point. The final stage keeps a
round of the clock balance only where it costs nothing in setup, hold, TNS,
the 0.952 ns period or the link.

Run route-13 built the top with this flow and RTL against bank-19. It
reaches GDS with a clean route, and its whole `signoff run` ends SIGNOFF
FAIL. Setup misses by 156.5 ps and hold by 3.8 ps, with 225 transition
misses and the clock figures over their limits. DRC, LVS, equivalence,
routing, crossings and the constraint checks pass (record "Cluster top,
the register port's reset gate"). The table of runs in `runs/` lists every
earlier run with its record. The IR check lumps each way at its centre,
and the project's own analysis with the ways' current along their straps
stands in for it and reads 1.87% at the worst (pending row `cluster:ir`).
The ECO round cluster-eco-4 swaps 2,000 cells of route-13 and misses
0.952 ns by 191.8 ps at sign-off (record "Cluster top timing ECO to 1.05
GHz, round 1 on run route-13").

| Level | Revision | Clock | State | Run and commit |
|---|---|---|---|---|
| `llc_bank` | base | 1.0 GHz | SIGNOFF PASS, 28 checks | bank-19 and its whole `signoff run` bank-signoff-8 on the RTL of `d0e2afa` |
| `llc_bank` | ECO | 1.05 GHz | not signed off: the ECO round needs no swap, and the `frozen` check stops on a layout equal to the base's (pending row `bank_eco:frozen`, a `tool:` row) | bank-eco-5 and its whole `signoff run` bank-eco-signoff-4 on the RTL of `d0e2afa` |
| `llc_cluster` | base | 1.0 GHz | not signed off: the whole run ends SIGNOFF FAIL with 23 checks passed, and setup, hold, transitions, clocks, IR drop and mutants miss; `levels` passes and failed only on the stale pending row `cluster:levels`, which is now removed | route-13 on `c3c0a0d` and its whole `signoff run` on the RTL of `d0e2afa` |
| `llc_cluster` | ECO | 1.05 GHz | SIGNOFF FAIL: 24 checks pass, and setup misses 0.952 ns by 191.8 ps after 2,000 Vt swaps (1.92% of instances), with hold, transitions, clocks, IR drop and mutants; `levels` is open on the ECO bank's `frozen` | cluster-eco-4 from route-13 and its whole `signoff run` on the RTL of `d0e2afa` |

## Targets and results

Each figure names its run. Slack is at the slow corner (SS, 0.63 V, 100 C)
and hold at the fast corner (FF) unless a corner is named. "Flow" figures
come from a level's final stage, "flat" from `make flat-timing`, and
"sign-off" from the `signoff` command.

| Target | Limit | Base revision, 1.0 GHz | ECO revision, 1.05 GHz | Source |
|---|---|---|---|---|
| Read-hit throughput | 2.0 cycles per line | 2.00 alternating between the level-0 ways, and 2.00 from one way with 2 and with 8 ways enabled | same RTL | bench run `workload`, commit `758a7e9` |
| Read hit to first beat, level 0 and level 3 | 11 and 15 cycles | 11 and 15 | same RTL | bench run `latency` |
| Promoting read hits | plan 2.0 cycles per line | 2.81 over eight sets, 2.64 over 64 sets (2.82 over eight sets in the sign-off bench) | same RTL | bench run `promotion`, commit `758a7e9`, and run bank-signoff-6 |
| Bank setup and hold slack | 0 ps | +54.6 ps setup, +3.0 ps hold, both modes and corners | +7.6 ps setup at 0.952 ns with no swap, +3.0 ps hold | sign-off runs bank-signoff-7 and bank-eco-signoff-3 |
| Bank static IR drop | 0.5% | 0.31% | 0.33% | sign-off runs bank-signoff-7 and bank-eco-signoff-3 |
| Bank power, typical corner | none | 77.5 mW | 79.4 mW at 0.952 ns | same runs |
| Bank cells and SLVT | 44,000 cells, 25% SLVT | 26,782 cells, no SLVT and one RVT hold swap | no swap | `scripts/eco_touched` on bank-19 and bank-eco-5 |
| Bank utilization | 52%, synthesized cells and macros over the core | 52.0% of synthesized cells and macros, 52.2% with taps, at the floorplan | unchanged | run bank-19, floorplan log |
| Bank scan | every flop, chains of about 600 at most | 5,094 flops in 10 chains of 509 and 510; all shift | the same netlist | run bank-19, `tests/scan/run bank` |
| Top setup slack | 0 ps | -156.5 ps sign-off on 6,410 of 32,048 endpoints, -143.7 ps flow and -176.8 ps flat (route-13) | -191.8 ps sign-off on 7,857 endpoints at 0.952 ns and -8.4 ps at TT on 3, -224.9 ps flat (cluster-eco-4) | whole `signoff run` and `make flat-timing` on each |
| Top hold slack | 0 ps | -3.8 ps sign-off at FF on 4 paths from `evict_ready` into `memif`, -3.7 ps flat (route-13) | -3.6 ps sign-off on the same paths, -3.6 ps flat (cluster-eco-4) | whole `signoff run` and `make flat-timing` on each |
| Top transitions and capacitance | 320 ps, Liberty's limits | 225 pins over at SS, 165 at TT and 173 at FF (route-13, worst 579.8 ps), none over its capacitance limit | the base's figures, since the round keeps every wire and buffer | whole `signoff run` on each |
| Top clock taps at SS | balanced | level taps 0, 1, 2 and 3 59, 42, 18 and 68 ps after the registers' mean, since the balance cost the westbound link at 952 ps and was undone (route-13) | unchanged | run route-13, final stage log |
| Top DRC and LVS, kit deck | no rule beyond a stock block's | both checks pass (route-13) | both checks pass (cluster-eco-4) | whole `signoff run` on each |
| Top routing | 0 overflow, 0 router violations | 0 and 0 after eight passes, and 0 after the repair ECO's route of 655 nets (route-13) | no net routed again | runs route-13 and cluster-eco-4 |
| Top cells and SLVT | 106,000 cells of its own, 25% SLVT | 104,225 cells with buffers, 2,900 SLVT (2.8%) (route-13) | 4,900 SLVT (4.70%) after 2,000 swaps (1.92% of instances) | `make figures` on route-13, `scripts/eco_touched` on cluster-eco-4 |
| Top static IR drop | 2.5% | 6.29% on VDD and 6.12% on VSS in the check, which lumps each way at its centre; 1.50% and 1.87% at the ways with each way's current along its straps (route-13) | 6.44% on VDD and 6.27% on VSS in the check; 1.52% and 1.89% at the ways with each way's current along its straps (cluster-eco-4) | whole `signoff run` and `scripts/ir_spread` on each |
| Top port registers from the mean clock arrival, clock slew | 50 ps, 60 ps at TT | 77.1 ps at SS and 57.6 ps at TT (46 and 35 of 5,480 over), clock slew 124.0 ps at TT on 38 pins at the spine's way reset and enable flops (route-13) | 77.1 ps at SS against 47.6 ps at 0.952 ns (46 over), and the base's clock slew | whole `signoff run` on each |
| Top scan | every flop but the reset synchronizers, chains of about 600 at most | 14,238 flops in 26 chains; all 106 chains shift on route-13's final netlists; the scan exception proof passes on them | all 106 chains shift on cluster-eco-4's netlists | `tests/scan/run cluster` and `make scan-exceptions` |
| Lines and branches covered | 90% each | 98.84% and 97.33% in the bank's modules, 99.32% and 98.80% at the top | same RTL | bank sign-off, second pass; whole `signoff run` of cluster-eco-4 |
| Mutants caught, all modules and control logic | 85% and 70% | top 80% and 85%, bank 93% and 95% | same RTL | whole `signoff run` of cluster-eco-4 on `d0e2afa`, bank on `41a3166` |
| ECO touch budget | 3% of each level's instances | none | bank 0 of 26,794 instances (bank-eco-5), top 2,000 of 104,233 (1.92%, cluster-eco-4) | `scripts/eco_touched` |

Every open item stands in `signoff/pending` with its figure and cause.

The ECO revision's rows (`cluster_eco:slack`, `cluster_eco:electrical`,
`cluster_eco:clocks`, `cluster_eco:ir` and `cluster_eco:mutants`) give its
figures at 0.952 ns and point to the base's rows for the cause.

| Pending row | Best figure and what limits it |
|---|---|
| `top_backend` | Route-13 misses setup by 156.5 ps at sign-off, from way 6's send path across the spine into way 7's input registers. In flat timing the spine's logic takes 741 ps of that path and the hold buffers at way 7's input 150 ps. Route-7 holds the best figure, -151.2 ps, on the RTL before the port mends. Each of thirteen layouts took on a cause that the one before showed, and the pending row names them. |
| `cluster:slack` | -156.5 ps setup at SS on 6,410 endpoints and -3.8 ps hold at FF on 4 paths from `evict_ready` into `memif` (route-13). Route-9's repaired database read -162.4 ps with hold met, on the RTL before the port mends. |
| `flat_timing` | -176.8 ps setup at SS and -3.7 ps hold at FF on route-13's netlists, and -224.9 ps and -3.6 ps at 0.952 ns on cluster-eco-4's. Flat setup is 20.3 ps worse than sign-off's, which times each way by its Liberty view, and the gap was not traced. |
| `cluster:electrical` | 225 pins over the transition limit at SS (route-13), the worst `wire17128/A` at 579.8 ps, then the scan enable pins of the spine's `inject_armed_near` registers. Route-10's extra repeater at each link bit's far end took the count to 171 but cost the link 96 ps, so the flow leaves it out. |
| `cluster:clocks` | Port registers up to 77.1 ps from the mean at SS (46 over) and a clock slew of 124.0 ps at TT on 38 pins, on route-13, whose final stage undid the level taps' balance because it cost the link at 0.952 ns. Route-9's repaired database, with every tap within 3.3 ps of the mean, read 76.4 ps and 124.7 ps. The misses lie inside the controller's tap and at the spine's way reset and enable flops. Four attempts are recorded. |
| `cluster:ir` | A `tool:` row. The check puts each way's whole current on one M1 node at the way's centre, while the way's abstract carries its supply straps on M5 and the top's grid meets it only there. On route-13's grid L the check reads 6.29% on VDD and 6.12% on VSS at way centres. The project's analysis (`scripts/ir_spread` with `flow/studies/ir_spread.tcl`) reproduced such figures with the ways lumped on route-9, and with each way's current spread along its straps it reads 1.30% and 1.76% at the worst top cells, and 1.50% and 1.87% at the ways with the bank's own drop (route-13). `make ir-spread` stands in for the check. |
| `eco_wide_paths` | The top's ECO round on route-13 leaves -191.8 ps at 0.952 ns with 1.92% of its instances swapped. At route-13's global route, 8,846 endpoints fail at 0.952 ns with 22,701 cells on their paths (19.0% of its instances, against 3%). |
| `bank_eco:frozen` | A `tool:` row. Run bank-19 meets 0.952 ns without a swap, so the ECO revision's database equals the base's byte for byte, and the `frozen` check stops with "frozen.start is the final layout itself". `scripts/eco_touched` stands in and counts no instance touched. |
| `cluster:mutants` | 24 of 30 caught against 26 on the present RTL and bench, in the whole runs of both revisions. Five of the six survivors change no port in any traffic that the interface allows, or only after more events than a run can send. The sixth, a done matching in the promotion table, has neither a test nor a proof that no test exists, since the bank's present timing no longer rules it out. |
| `promote_throughput` | 2.81 cycles per line against the plan's 2.0, since each promotion waits about 10 cycles for its grant. |

## Status

The specification, interface, floorplan plan, design-review table and
integration notes are in `doc/`. The protocol is model-checked by two Murphi
models (`make model`, about five and a half minutes), whose findings are in
the specification. The RTL of every unit is written at full size: eight ways
of 12 macros each and the top, with `TRACKER_ENTRIES` at 8. The
self-checking testbench passes all 12 runs at both levels, also from random
macro contents, and the four-state check finds no unknown control output
after reset.

The bank is carried to GDS and views. Its flow swaps every flip-flop for a
scan flip-flop, stitches ten chains by location, builds the clock tree with
hold repair, routes on M1 to M5 without a router violation, fills, extracts,
mends its last setup and hold misses by threshold-voltage swaps on the
extracted database, streams out, and writes the abstract and one Liberty view
per corner, each in a session of its own. On the present RTL, run bank-19
passes its whole `signoff run` at 1.0 GHz (run bank-signoff-8, record
"Cluster top, the register port's reset gate"). It also meets 0.952 ns without a swap, so
its ECO revision is the base layout itself. That revision passes every check
of its `signoff run` but `frozen`, which stops on a layout equal to the base's
(pending row `bank_eco:frozen`).

The top builds against the routed bank's views. Run route-13 carried it
from synthesis to GDS on the present RTL. Its clock stage mends the register
inputs that hold repair leaves (record "Cluster top, hold at the pins and
the clock at global route"). Its detailed route ended without a violation.
A repair ECO on the extracted route then mends transitions and hold, and
the final stage fills, extracts and swaps the LVT cells of the failing
paths to SLVT. It then balances the clock taps by the threshold voltage of
their own cells and keeps a round only where it costs neither setup, hold
nor the link. In route-13 the level taps' round cost the link at 0.952 ns
and was undone. Hold misses by 3.8 ps at sign-off, and the DRC check passes
on grid L.

The top's worst paths ran across the spine in one cycle. The specification
gives each chain one register stage between levels 1 and 2, and the untimed
placer put those stage registers up to 350 um east of the middle channel.
The placement step now fences them at the middle channel, with each level's
decode, tap and merge cells in that level's column (design review, section
"Review of the spine regions and the clock balance by threshold voltage"),
and spreads the cells within 10 um of each region's edge over 30 um (record
"Cluster top, spine regions spread at their edges"). In route-13 the worst
paths run from way 6's send path across the spine into way 7's input
registers. In flat timing the spine's logic takes 741 ps of that path and
the hold buffers at way 7's input 150 ps (`make flat-timing` on route-13).

## RTL

The RTL's logic was frozen at commit `63d3203` until five defects were found
at the ports, and it is now that of commit `c3c0a0d`. These changes went in:

| Defect | Change | Commits |
|---|---|---|
| One way streamed level-0 read hits at 2.50 cycles per line | The bank frees an output line register at beat 0 and leaves a cycle between hit reads, and the scheduler tries a refused level-0 SEND again in the next cycle | `774a438`, `7c17f53` |
| A `clk` reset cut the register handshake, so `cfg_ack` fell with `cfg_req` high and the access ran twice | The handshake's `clk` side has no `clk` reset | `41c2f20` |
| An `ECC_INJECT` write that met the last arming's report stayed armed for good | Each write holds the arming off for 15 cycles and drops the reports that arrive then | `b523cb0` |
| A write cut by `cfg_rst_n` took the requester's reset data | The port captures `cfg_we`, `cfg_addr` and `cfg_wdata` with the request on `cfg_clk` | `bd859fc` |
| After a power-up with `cfg_clk` stopped, the register file performed an access that no request asked for | The request reaches its `clk` synchronizer through a gate with the synchronized `cfg_clk` reset | `c3c0a0d` |

Each has a check in the bench that fails on the old RTL (verification
document, section "Runs"). Run bank-19 carries the new bank RTL through its
whole sign-off (record "Bank, read hits streamed from one way"). Run route-13
carries the RTL of all five mends through the top's layout to GDS, and its
sign-off misses as the tables above give (record "Cluster top, the register
port's reset gate"). Top figures in the tables that name an earlier run come
from the old RTL.

The read-hit latencies equal their limits of 11 and 15 cycles, so the spine
cannot take another register stage. The top's planned size is 53,000 cells
of its own, corrected from the first synthesis and the routed netlist.

The measured areas from `make figures` on the final databases of runs
bank-19 and route-13 are:

| Level | Cell area (um2) | Macro area (um2) | Die (um) | Die area (um2) |
|---|---|---|---|---|
| `llc_bank` | 4,017.4 | 13,390.4 | 228.42 x 138.51 | 31,638.5 |
| `llc_cluster` | 16,763.5 | 253,107.6 (eight ways) | 1,006.72 x 335.61 | 337,866.0 |

## Using the repository

You need the machine's tools where they are installed: the `signoff`
command, which is the project's sign-off, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's
`rumur`, and the flow's pictures need `xvfb`, which `.ci/run` installs.

Only SIGNOFF PASS from `signoff` signs a level off. Where the command's own
model cannot judge this design, the item stays open in `signoff/pending`
with a reason that begins with `tool:`, and a small analysis of the
project's own stands in. Today that is the top's IR drop. The check puts
each way's current on one node at its centre, so `make ir-spread`
(`scripts/ir_spread`) analyses the top's grid with each way's current along
its supply straps, adds the bank's own drop and fails above 2.5%. It reads
the cell power from the cluster's sign-off run, so run it after that.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: sign-off of the RTL, bench and mutants at both levels, the bank through placement, early constraint checks, the floorplan check, the four-state check and the scan exception test. This is the test command. |
| `make bench` | Every testbench run on the RTL, with figures |
| `make model` | The Murphi models of the protocol, outside CI |
| `make xcheck` | The four-state simulation of the control outputs after reset |
| `make bank-grt` | The bank through synthesis, floorplan, scan, placement and global route |
| `make bank` | The bank to its GDS, netlist, parasitics and views, with the timing ECO in its final stage |
| `make scan` | The scan shift simulation of the bank's routed netlist, and of the top's final netlist with the bank's in every way |
| `make figures` | Areas, utilization and SLVT share of each level's final database |
| `make cluster-grt` | The cluster top with the ways as hardened partitions, through placement and a trial global route |
| `make cluster` | The top's later stages: clock tree with repair, global route, detailed route, the repair ECO on the extracted route, fill, extraction, the Vt ECO and GDS. It reads the routed bank's database and parasitics, so `make bank` comes first. On 10 threads (run route-9), synthesis to global route takes about 66 minutes, the detailed route 133 minutes and the repair ECO 43 minutes. |
| `scripts/power_sources` | Writes the top's supply feed points at its micro-bump sites, `signoff/cluster.power.toml`, from the floorplan's bump-site report. The file is committed, so run it again after a change to the top's floorplan or power grid. |
| `make bank-eco` | The bank's speed-grade ECO round at 0.952 ns on its routed database, into `build/bank_eco`, with `scripts/eco_touched` to count what it changed |
| `make handoff` | The hand-off views of both levels and both revisions into `build/handoff`, each with a manifest. It fails while a revision's databases are missing. `make handoff-base-bank` and `make handoff-eco-bank` build one bank revision's views alone. |
| `make flat-timing` | Setup and hold of the routed top with the ways' own netlists and parasitics, each corner and mode |
| `make ir-spread` | The top's static IR drop with each way's current along its straps, the stand-in for the IR check (needs the cluster's `signoff run` first) |
| `make scan-exceptions` | The proof on the final netlists that the paths through the ways' scan pins, whose setup the functional constraints drop, carry no functional data |
| `make cluster-eco` | The top's speed-grade ECO round at 0.952 ns on its routed database with the ECO ways' views, into `build/cluster_eco`. It reads `build/cluster` and `build/bank_eco`, so `make cluster bank-eco` comes first. |
| `make signoff` | Both levels and both revisions from a clean checkout, then the scan checks, level figures, flat timing, the scan exception proof, the ECO touch counts and `signoff` on all four configurations (`bank`, `cluster`, `bank_eco`, `cluster_eco`). It fails while the top misses timing. |

Each flow stage saves its database under `build/` and reruns only when the
content of its inputs changes. Make `build/` a link to a folder with room, for
example under `/var/cache`.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with `llc_pkg.sv` first |
| `tb/`, `model/` | The self-checking cluster testbench and its reference model |
| `tests/` | The four-state check (`tests/xcheck`), the scan shift simulation (`tests/scan`), the scan exception test (`tests/scan_exceptions`) and test inputs (`tests/cases`) |
| `murphi/` | Protocol models of the messages and of the issue pipeline |
| `sdc/` | Constraints of both levels, with modes `func` and `shift` |
| `flow/` | The flow library and each level's setup, floorplan, pins and power scripts, and in `flow/studies/` the scripts of the recorded studies |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface, floorplan, integration notes, design review, verification and models |
| `runs/` | The table of runs and a record of each run that decided something |
| `designs/` | The design descriptions that `signoff` reads for each level |

### Studies outside the build

The scripts in `flow/studies/` ran on earlier databases and are kept for
their records. No make target and no CI step runs them. Each runs at the
commit that last changed it, with the flow and databases of that commit. The
ECO and metal edits among them, `route_eco.tcl` and `clock_edits/`, are not
needed by the present layout. `ir_spread.tcl` is the exception: `make
ir-spread` runs it on the present top.

| Script | Record | Commit |
|---|---|---|
| `clock_alone_balance.tcl` | "Cluster top, hold at the pins and the clock at global route" | `507024b` |
| `clock_edits/` | "Cluster top, hold at the pins and the clock at global route" | `078777b` |
| `clock_first.tcl` | "Cluster top, hold at the pins and the clock at global route" | `507024b` |
| `clock_latency.tcl` | "Cluster clock tree on the routed bank" | `80c311e` |
| `clock_routed.tcl` | "Cluster top, first detailed route" | `f137018` |
| `clock_variants.tcl` | "Cluster top, hold at the pins and the clock at global route" | `078777b` |
| `grt_variants.tcl` | "Cluster top, spine wires by layer" | `80c311e` |
| `hold_misses.tcl` | "Cluster clock tree on the routed bank" | `80c311e` |
| `ir_regrid.tcl` | "Cluster top, IR drop" | `bc16f96` |
| `long_net_incremental.tcl` | "Cluster top, clock estimate, hold and transitions" | `d89fc88` |
| `long_net_layers.tcl` | "Cluster top, first detailed route" | `f137018` |
| `prebuffer.tcl` | none | `80c311e` |
| `route_eco.tcl` | "Cluster top, timing ECO on the routed top" | `590cbb8` |
| `spine_edge_counts.tcl` | design review, section "Review of the spread at the spine's region edges, the setup guard of the clock balance and the power grid for the IR limit" | `81624f8` |
| `spine_paths.tcl` | "Cluster top, placement of the spine's chains" | `49ca4f6` |
| `spine_placement.tcl` | "Cluster top, placement of the spine's chains" | `d20b8ba` |
| `tap_latency.tcl` | "Cluster top, clock estimate, hold and transitions" | `507024b` |
| `tap_rebalance.tcl` | "Cluster top, hold at the pins and the clock at global route" | `507024b` |
