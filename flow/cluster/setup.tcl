# Cluster settings

# Design
set design llc_cluster
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set sdc_file sdc/cluster.sdc
if {[info exists ::env(CLUSTER_SDC)]} {
  set sdc_file $::env(CLUSTER_SDC)
}
# The SRAMs stand inside the ways only. Their views are read because the
# constraints derate them for the flat sign-off.
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

# Ways, hardened once as llc_bank and placed eight times
set bank_master llc_bank
if {[info exists ::env(BANK_VIEWS)]} {
  set bank_lef $::env(BANK_VIEWS)/llc_bank.lef
  set bank_libs [dict create ss $::env(BANK_VIEWS)/llc_bank_slow.lib ff $::env(BANK_VIEWS)/llc_bank_fast.lib]
}

# Units kept as modules by instance, so that the floorplan finds every cell
# by its unit
set unit_modules {
  u_controller llc_controller
  u_spine llc_spine
  u_memif llc_memif
  u_regs llc_regs
  u_link llc_link
}

# Cells kept out of synthesis and repair: the kit's weak cells, flops without
# a scan twin, scan flops and clock gates (placed by their own steps) and RVT
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *_ASAP7_75t_R
}

# Synthesis
set synth_period 1000
set clock_gate_min_flops 16
set abc_driver_cell BUFx2_ASAP7_75t_L
set abc_load 3.898

# Floorplan, west to east: controller column, four levels of two ways with
# channels between them, memif column. The spine runs between the rows.
set controller_width 40.0
# The memif column also holds the hold buffers of the fill port's 274 input
# bits, whose paths into about 1,000 memif registers miss hold by up to
# 130 ps at the fast corner once the tree is built
set memif_width 24.0
set channel_width 10.0
set spine_min_height 40.0
set core_margin 1.08
set bank_halo 1.08
set tap_distance 25

# Unit regions: the link stages in strips along the edges, the register
# port in the north-west corner
set link_stage_width 6.48
set regs_height 24.0
set unit_region_type INCLUSIVE

# Spine regions at placement: a band of this width at the middle channel
# for the chains' stage registers, and a region for each level's column
set spine_stage_width 30.0
set spine_level_regions 1
# Spread the cells within this many um of an edge between two spine
# regions to this many times their distance from it, after global placement
set spine_spread_depth 10.0
set spine_spread_factor 3.0

# Scan. Every flop becomes a scan flop apart from the reset synchronizers',
# which keep their asynchronous resets. The ways' 80 chains come first on
# the scan ports, each through an input and an output stage that stay off
# the top's chains, and the top's own chains take the ports above them.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_kept_masters {DFFASRHQNx1_ASAP7_75t_L}
set root_clock_gate ""
set scan_way_chains 80
set scan_synchronizer_first_stages {*_sync.first_stage*}
set scan_max_flops 600

# Pins
set pin_length 0.288
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set link_pin_layer M6

# Spread the link's pins over every fourth M6 track, about 2.2 wires in each
# 0.57 um row of the routing grid over a way, which has 8 or 9 M6 tracks
set link_track_step 4

# Power grid: rails on M1 and M2 and straps on M5 as in a bank, a mesh on M8
# and M9 above, bump sites on M9
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 4.32

# Rows of via stacks from M8 to the M5 straps, each a VDD and a VSS strap
# on M8. Eight rows over a bank row join each bank strap every 17.3 um. One
# row stands on the spine's centre line, where route-4's row stood, to keep
# the spine's M6 for its wires. Wide M8 needs 1.0 um of space (M8.S.8).
set bank_power_rows 8
set spine_power_rows 1
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_pairs 1
set stack_cut_rows 6

# Keep signal pins this far from the M6 pad of each stack. A stack of six
# cut rows has an M6 pad 0.444 um tall, centred on its M8 strap. Only the
# pads block M6, so the link also takes the tracks between and beside a
# row's two straps.
set stack_pad_height 0.444
set stack_clearance 0.25

# Bumps on a lattice of 24 um, VSS and VDD in turn from the south-west
# corner, centred on the die so that each net comes within 36 um of every
# edge. Each net's pads are 48 um apart and land on a group of M9 straps of
# that net. The first VSS column stands 11.36 um from the west edge, and
# pdngen counts its offset from the core's edge.
set bump_pitch 48.0
set bump_pad_size 16.0
set bump_first_y {VDD 11.8 VSS 35.8}
set m9_group_offset 10.28
set m9_strap_width 2.0
set m9_strap_spacing 1.0
set m9_group_straps 5

# Give the ways' grid a halo one row smaller than the rows' cut, so that the
# core's M5 straps reach the first rail beyond each way. With the full
# 1.08 um they stopped short of it, and the rails at both edges of the spine
# were fed only from the channels, 233 um apart.
set bank_grid_halo [expr {$bank_halo - 0.27}]

# Placement. Signal wires are estimated on M4 to M7, where the top's long
# nets run. With the platform's average of all layers, repair puts a
# repeater over the middle of every bank on the link and the chains.
set place_density 0.60
set estimate_layers {M4 M5 M6 M7}
set west_detail_width 280.0
set case_analysis_ports {scan_en test_mode}

# Clock tree: a trunk of four repeaters from the clock pin to the middle
# channel, then two equal branches and a tap for each level and column
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_estimate_layers {M5 M6}
set trunk_root_stages 4
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_delay_step 20.0
# Bound each leaf's sinks to a 60 um cluster. A level's 17 way-control
# flops on one leaf spread over both ways' pins and reached a clock slew of
# 139 ps at the typical corner in run route-2, against 60 ps.
set clock_leaf_diameter 60

# Way clock pins: each on a buffer beside it, fed from its level's tree
# where the clock arrives early by the way's own insertion delay. The
# allowance is the buffer's delay, corrected by the flow where it is more.
set bank_clock_pin clk
set way_clock_buffer BUFx8_ASAP7_75t_L
set way_feed_distance 60.0
set way_buffer_allowance 25.0
# Feed the ways from their own buffers at the trunk's nodes (node), or from
# their level's tap tree (tap, as in run route-3)
set way_feed_source tap

# Repair after the tree: setup at the slow corner and hold at the fast one.
# Hold slack fell by 30 to 46 ps from the tree's estimate to sign-off in run
# route-2, as the routed clock came out later than estimated, so hold is
# repaired with a margin above that. The hold buffers (HB1xp67 to HB4xp67)
# are freed for hold repair alone, since a BUFx2 adds only about 10 ps at
# the fast corner and run route-2 stopped 91 ps short with them.
set setup_margin 20
set hold_margin 45
set hold_buffer_percent 30
set hold_buffer_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair transitions and capacitance after the tree on the RC of the layers
# that the router gives signal nets (M2 to M5 carried 59% of the wire in run
# route-2's global route), since M4 to M7 left 3,600 pins over the
# transition limit at sign-off. The link's spans keep their M6 tracks and
# are left out.
set repair_estimate_layers {M2 M3 M4 M5}
set repair_max_passes 2000
set repair_tns_percent 20

# Link repeaters, one in each channel and one outside the outer way's halo
# at the first stage's end for every bit, this far from the way's edge (um)
set link_repeater_cell BUFx12f_ASAP7_75t_L
set link_end_margin 3.0

# Routing. M6 takes no adjustment, since the link crosses the ways on it.
# The ways' M5 is blocked by the floorplan and not by their abstract, or the
# global router would halve M6 over them (see the floorplan).
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.0 M7 0.10}
set congestion_iterations 10

# Detailed routing starts only from a global route without overflow. A
# setup slack at the slow corner below this figure (ps) is recorded as a
# miss of the gate, and the route goes ahead (see the detailed route stage).
set detail_route_min_slack -50.0
set route_iterations 20
set reroute_rounds 2

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
