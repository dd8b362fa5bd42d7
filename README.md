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

![The routed cluster](runs/img/cluster_route4_final.png)

The picture shows the cluster of release 1.0 after its final stage (run
route-4), with north up and the clock and mesh pins on the west edge. The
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
only in part. The bank passes its whole sign-off at 1.0 GHz and, after its
ECO, at 1.05 GHz. The top is not signed off at either speed: it misses setup
by about 350 ps at 1.0 GHz and by about 395 ps at 1.05 GHz, on paths that
run from a way or a spine stage across up to 600 um of the spine to the
controller or a far way.

| Level | Revision | Clock | State | Run and commit |
|---|---|---|---|---|
| `llc_bank` | base | 1.0 GHz | SIGNOFF PASS, 29 checks | bank-15 and its whole `signoff run` bank-signoff-4, flow of `b821d0d` |
| `llc_bank` | ECO | 1.05 GHz | SIGNOFF PASS, 29 checks | bank-eco-2 and its whole `signoff run` bank-eco-signoff-1, `bcd8f9d` |
| `llc_cluster` | base | 1.0 GHz | not signed off: setup, hold, transitions, clock skew and slew, IR drop | route-4, synthesis to global route on `8dd767b`, detailed route and final stage on `f4da86b` |
| `llc_cluster` | ECO | 1.05 GHz | not signed off: setup at 0.952 ns, and no whole `signoff run` | cluster-eco-2 on `6e97c27` |

## Targets and results

Each figure names its run. Slack is at the slow corner (SS, 0.63 V, 100 C)
and hold at the fast corner (FF) unless a corner is named. "Flow" figures
come from a level's final stage, "flat" from `make flat-timing`, and
"sign-off" from the `signoff` command.

| Target | Limit | Base revision, 1.0 GHz | ECO revision, 1.05 GHz | Source |
|---|---|---|---|---|
| Read-hit throughput | 2.0 cycles per line | 2.00 | same RTL | bench run `workload` |
| Read hit to first beat, level 0 and level 3 | 11 and 15 cycles | 11 and 15 | same RTL | bench run `latency` |
| Promoting read hits | plan 2.0 cycles per line | 2.80 over eight sets, 2.68 over 64 sets (2.79 and 2.64 in the sign-off bench) | same RTL | bench run `promotion`, commit `782c9ec` |
| Bank setup and hold slack | 0 ps | +12.7 ps setup, +1.5 ps hold, both modes and corners | +5.3 ps setup at 0.952 ns, +1.5 ps hold | sign-off runs bank-signoff-4 and bank-eco-signoff-1 |
| Bank static IR drop | 0.5% | 0.31% | 0.33% | same runs |
| Bank power, typical corner | none | 78.4 mW | 80.3 mW at 0.952 ns | same runs |
| Bank cells and SLVT | 44,000 cells, 25% SLVT | 26,624 cells, 12 SLVT | 22 SLVT after 10 swaps (0.04% of instances) | `make figures` on bank-15, `scripts/eco_touched` on bank-eco-2 |
| Bank utilization | 52%, synthesized cells and macros over the core | 52.1% at the floorplan, 55.9% routed | unchanged | run bank-14, floorplan report and `make figures` |
| Bank scan | every flop, chains of about 600 at most | 5,057 flops in 10 chains of 505 and 506; all shift | all shift on the ECO netlist | run bank-14, `make scan` on bank-15 and bank-eco-2 |
| Top setup slack | 0 ps | -346.0 ps flow, -349.7 ps flat, -358.8 ps sign-off (6,124 of 32,181 endpoints) | -394.2 ps flow and sign-off (7,683 endpoints), -397.9 ps flat, at 0.952 ns | runs route-4 and cluster-eco-2, `signoff --only slack` |
| Top hold slack | 0 ps | -7.8 ps flow, -8.8 ps flat (func) and -8.0 ps (shift), -8.0 ps sign-off (27 endpoints, both modes) | -7.8 ps flow, -8.8 ps flat, -8.0 ps sign-off | same runs |
| Top transitions and capacitance | 320 ps, Liberty's limits | 2,174 pins over at SS (worst 658 ps at scan enable pins in `u_regs`), one pin over its capacitance limit | 2,152 pins over at SS, one over its capacitance limit | `signoff --only electrical` on route-4 and cluster-eco-2 |
| Top clock taps at SS | balanced | 9.1 ps apart after the final stage's balance, 101.1 ps before | unchanged | run route-4 |
| Top DRC, kit deck | no rule beyond a stock block's | no judged marker in the check's 687 windows | not run | `signoff --only drc` on route-4 |
| Top routing | 0 overflow, 0 router violations | 0 and 0, no antenna violation | no net routed again | runs route-4 and cluster-eco-2 |
| Top cells and SLVT | 106,000 cells of its own, 25% SLVT | 97,566 cells with buffers, 1,917 SLVT (2.0%) | 3,917 SLVT (4.0%) after 2,000 swaps (2.05% of instances) | `make figures`, `scripts/eco_touched` |
| Top static IR drop | 2.5% | 17.5% on VDD, 13.1% on VSS, the worst points at the ways | 17.9% on VDD, 13.5% on VSS | `signoff --only ir` on route-4 and cluster-eco-2 |
| Top port registers from the mean clock arrival, clock slew | 50 ps, 60 ps at TT | 79.7 ps at SS (46 of 5,481 over), 58.1 ps at TT; clock slew 137.3 ps at TT on 192 of 14,353 pins | 79.7 ps at SS against 47.6 ps (58 over); clock slew as in the base | `signoff --only clocks` on route-4 and cluster-eco-2 |
| Top scan | every flop but the reset synchronizers, chains of about 600 at most | 14,185 flops in 26 chains; all 106 chains shift on the final netlists | all 106 chains shift | run cluster-place-10, `make scan` on route-4 and cluster-eco-2 |
| Lines and branches covered | 90% each | 98.84% and 97.33% in the bank's modules, 99.31% and 98.78% at the top | same RTL | bank sign-off, second pass; top sign-off on route-2 |
| Mutants caught, all modules and control logic | 85% and 70% | top 83% and 85%, bank 93% and 95% | same RTL | `signoff --only mutants`, top on `cc931df`, bank on `41a3166` |
| ECO touch budget | 3% of each level's instances | none | bank 0.04%, top 2.05% | `scripts/eco_touched` |

Every open item stands in `signoff/pending` with its figure and cause.

| Pending row | Best figure and what limits it |
|---|---|
| `top_backend` | Route-4 misses setup by 346.0 ps after extraction. Its longest paths cross up to 600 um of the spine in one cycle, from a way's read data (511 ps of the way's clock-to-output) or a stage register to the controller, on wires that the router puts on M2 and M3. Seven attempts are recorded. The spine regions reached -273.5 ps at global route against route-4's -418.0 ps (run route-5), but its detailed route did not converge. |
| `cluster:slack` | -358.8 ps setup at SS on 6,124 endpoints and -8.0 ps hold at FF on 27 endpoints at sign-off (route-4). |
| `flat_timing` | -349.7 ps setup and -8.8 ps hold on route-4's netlists. |
| `cluster:electrical` | 2,174 pins over the transition limit at SS and one over its capacitance limit at sign-off (route-4), the worst at the scan enable pins in `u_regs`. |
| `cluster:clocks` | Port registers up to 79.7 ps from the mean at SS and a clock slew of 137.3 ps at TT (route-4). Four attempts are recorded. The last balanced the taps by Vt after extraction to within 9.1 ps, but single registers deep in the controller's tree still sit 80 ps early. |
| `cluster:ir` | 17.5% on VDD and 13.1% on VSS (route-4), against 23.9% and 12.4% in route-2. The smaller halo gave the spine's edge rails their via stacks, and the worst points now lie at the ways. With each way's current spread along its straps, the grid above the ways still dropped 6.5% and 8.9% in the study of the record "Cluster top, IR drop". |
| `eco_wide_paths` | The top's ECO round leaves -394.2 ps at 0.952 ns with 2.05% of its instances swapped, on a path that is already all SLVT. |
| `cluster:mutants` | 25 of 30 caught against 26. The five survivors change no port in any traffic that the interface allows. |
| `promote_throughput` | 2.80 cycles per line against the plan's 2.0, since each promotion waits about 10 cycles for its grant. |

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
mends its last setup miss by a threshold-voltage ECO on the extracted
database, streams out, and writes the abstract and one Liberty view per
corner, each in a session of its own. Its whole `signoff run` passes every
check at 1.0 GHz (record "Bank sign-off, second pass", repeated on the
rebuilt bank-15 in run bank-signoff-4). The ECO revision swaps 10 cells to
SLVT and passes its whole `signoff run` at 1.05 GHz (record "Bank rebuild,
sign-off and ECO from scratch").

The top builds against the routed bank's views. Run route-4 carried it from
synthesis to GDS. Its clock stage mends the register inputs that hold
repair leaves (record "Cluster top, hold at the pins and the clock at
global route"). Its detailed route ended without a violation, and its final
stage fills, extracts, swaps the LVT cells of the failing paths to SLVT and
then balances the clock taps by the threshold voltage of their own cells,
which took the taps' spread at SS from 101.1 to 9.1 ps (record "Cluster
top, detailed route and clock balance"). Hold is nearly met at -7.8 ps,
against -91.6 ps in run route-2, and the via stacks of the power grid now
pass DRC. Setup misses by 346.0 ps. The ECO round at 0.952 ns swaps 2,000
cells and leaves -394.2 ps (record "Cluster top timing ECO to 1.05 GHz,
round 1 on run route-4").

The top's worst paths run across the spine in one cycle. The specification
gives each chain one register stage between levels 1 and 2, and the untimed
placer put those stage registers up to 350 um east of the middle channel.
A study that fences them at the middle channel, with each level's decode,
tap and merge cells in that level's column, took the top from -418.0 to
-288.9 ps at global route (record "Cluster top, placement of the spine's
chains"). That change is reviewed (design review, section "Review of the
spine regions and the clock balance by threshold voltage"). Run route-5
carried it in the flow of the branch `spine-flow` to global route at
-273.5 ps, with 280 slew violators against route-4's 1,123 (record
"Cluster top, spine regions in the flow"). Its detailed route still had
1,646 violations after ten passes, where route-4's was clean after nine,
and was stopped. The spine's fullest slice rose from 81.3 to 88.4%, so the
band's width and density come next. The change is not in release 1.0.

## RTL freeze

The RTL is frozen at commit `63d3203`, the last change to `rtl/`. Runs
bank-15 and route-4 carry it to GDS at both levels. The top's remaining
setup, hold, transition and DRC misses lie in its wiring, buffering, clock
arrivals and power grid, and its IR drop in the grid. The read-hit latencies already equal their limits of 11
and 15 cycles, so the spine cannot take another register stage.
Further work towards sign-off changes the floorplan, the flow and the ECO
scripts, and leaves the RTL as it is. The top's planned size is 53,000 cells
of its own, corrected at freeze from the first synthesis and the routed
netlist, and its 60,081 synthesized cells pass the size check.

The measured areas from `make figures` on the final databases of runs
bank-15 and route-4 are:

| Level | Cell area (um2) | Macro area (um2) | Die (um) | Die area (um2) |
|---|---|---|---|---|
| `llc_bank` | 3,997.1 | 13,390.4 | 228.42 x 138.51 | 31,638.5 |
| `llc_cluster` | 15,966.6 | 253,107.6 (eight ways) | 1,006.72 x 335.61 | 337,866.0 |

## Using the repository

You need the machine's tools where they are installed: the `signoff`
command, which is the project's sign-off, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs Debian's
`rumur`, and the flow's pictures need `xvfb`, which `.ci/run` installs.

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
| `make cluster` | The top's later stages: clock tree with repair, global route, detailed route, fill, extraction, the Vt ECO and GDS. It reads the routed bank's database and parasitics, so `make bank` comes first. With `THREADS=8`, synthesis to global route takes about 90 minutes, the detailed route 79 minutes and the final stage 14 minutes (run route-4). |
| `scripts/power_sources` | Writes the top's supply feed points at its micro-bump sites, `signoff/cluster.power.toml`, from the floorplan's bump-site report. The file is committed, so run it again after a change to the top's floorplan or power grid. |
| `make bank-eco` | The bank's speed-grade ECO round at 0.952 ns on its routed database, into `build/bank_eco`, with `scripts/eco_touched` to count what it changed |
| `make handoff` | The hand-off views of both levels and both revisions into `build/handoff`, each with a manifest. It fails while a revision's databases are missing. `make handoff-base-bank` and `make handoff-eco-bank` build one bank revision's views alone. |
| `make flat-timing` | Setup and hold of the routed top with the ways' own netlists and parasitics, each corner and mode |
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
