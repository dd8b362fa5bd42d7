==================================
Cluster top, spine wires by layer
==================================

The trial global route of run cluster-place-8 missed setup by 587.9 ps on
the spine's command and chain paths, and the record "Cluster top, placement
of the final RTL" traced the loss to long nets on M2. This record tests that
cause. Each variant below routed the same placed database with the flow's
settings apart from the one named, with ideal clocks and 4 threads, using the
scripts in ``flow/studies/``. Variants A to G route the placement of run
cluster-place-8 with its provisional bank views. Variant H starts from the
placement of run cluster-place-9, the same RTL placed with the routed bank's
views.

You run a variant from the repository's root, for example::

    VARIANT=region M2_ADJ=0.5 M3_ADJ=0.0 PLACE_DB=build/cluster/3_place.odb \
      FLOW_HOME=/opt/orfs/flow FLOW_BLOCK=cluster BUILD_DIR=build/grt-study \
      BANK_VIEWS=build/cluster/bank_views THREADS=4 \
      openroad -no_init -exit flow/studies/grt_variants.tcl

Variants
========

==== ============================================= ======== ============ ======== ================ ================
Run  Change from the flow                          Overflow M2 wire (um) WNS (ps) East chain, near West chain, near
==== ============================================= ======== ============ ======== ================ ================
base none (run cluster-place-8)                    0        595,498      -587.9   -405.8           -172.3
A    all-M2 slack estimate, resistance-aware       stopped  not read     not read n/a              n/a
B    M2 0.8 and M3 0.5 more over the spine         stopped  not read     not read n/a              n/a
D    CUGR router (-use_cugr)                       117,204  0            -339.6   -95.5            -185.3
E    CUGR, all-M2 slack estimate, resistance-aware 117,204  0            -339.6   -95.5            -185.3
F    M2 0.5 more over the spine                    0        343,810      -626.8   -361.8           -219.5
G    M2 0.5 and M4 0.15 everywhere                 0        423,986      -585.3   -416.5           -238.6
H    setup repair at placement on M2 and M3 wires  0        not read     -606.3   -285.2           -181.7
==== ============================================= ======== ============ ======== ================ ================

Variant A selected 1,394 and then 2,581 nets for the resistance-aware
strategy and was stopped after 40 minutes in its fifth extra rip-up
iteration, as a run with ``-critical_nets_percentage 10`` had been before.
Variant B was stopped in its ninth extra iteration after 35 minutes, before
it wrote a result, so its overflow was not read. Variant C, a setup repair
on the guides of the base run read back with ``read_guides``, timed the
design at +14.2 ps, which shows that the guides read back do not give
``estimate_parasitics -global_routing`` its routes, and was discarded.

What the variants show
======================

Moving wire off M2 does not recover the spine's paths. Variant F put 42% less
wire on M2 than the base and G 29% less, without overflow, and the near
half of the east chain stayed between -362 and -417 ps. Only the CUGR router,
which used no M2 at all, came near, and its 117,204 overflows rule it out
for a detailed route.

Variant H estimated every horizontal wire at M2's 46.2 ohm/um and every
vertical one at M3's 36.3 ohm/um, with the link's spans held, repaired
setup for 909 s and then routed. The near half of the east chain read
-166.0 ps with those estimates and -285.2 ps after global route, so the
router's wires are slower than even an all-M2 estimate of the same nets.

The path itself explains more than the layer. In every variant the near
half of the east chain runs from a way's ``dout_beat`` or ``dout_dir``
through the OR of five sources to ``east_near``, and only then compares its
``dest_way`` to set ``east_stage_hit``. The compare waits for a merge that
spans the 476 um from the controller column to the middle channel, and a
single BUFx3 then drives the compare's ten loads at a slew of 182 ps
(variant H)::

     1   14.1   70.7  155.4  155.4 v u_way0/dout_dir (llc_bank)
     6   35.7   21.9   62.2  217.6 v u_spine/rebuffer15692/Y (BUFx10_ASAP7_75t_L)
     1    0.7   30.4  239.1  456.8 v u_spine/_13184_/Y (AO33x2_ASAP7_75t_L)
     1    0.9   22.4   47.3  504.1 v u_spine/_13185_/Y (OR4x1_ASAP7_75t_L)
     6   43.0  122.9   44.5  548.6 v u_spine/_13186_/Y (BUFx3_ASAP7_75t_L)
     1   26.1  184.6   82.6  631.2 ^ u_spine/_18184_/Y (NOR2x2_ASAP7_75t_L)
     2   30.5   27.9   86.6  717.8 ^ u_spine/wire8134/Y (BUFx12f_ASAP7_75t_L)
    10   42.9  181.8  146.4  864.3 ^ u_spine/_18185_/Y (BUFx3_ASAP7_75t_L)
    ...
                             1212.8   data arrival time
    -285.2   slack (VIOLATED)

The spine's RTL now decodes each source's destination beside its pins and
merges the hits as one OR of bits, which takes the compare off the end of
the merge for the stage flops and for the taps of both halves.

What was not checked
====================

The per-layer wire of variant H was not read, and no variant was timed with
a clock tree. Variants A and B were stopped before they wrote results, so
whether a resistance-aware route or a stronger cut of M2 finishes and helps
is open.
