# Bank settings

# Design
set design llc_bank
set sdc_file sdc/bank.sdc
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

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

# Floorplan: the macro band along the north edge, in five facing pairs
set core_utilization 0.52
set channel_width 12.0
set macro_halo 1.0
set channel_mouth 10.0
set stack_gap 0.96
set macro_clock_pin clk
set macro_clock_buffer BUFx4_ASAP7_75t_L
# Core margins: bottom (room for the pins), top, left, right
set core_margin {1.08 0.54 0.54 0.54}
set tap_distance 25

# Data macros, found by their wrappers' names: half (set[8]), beat and word[1]
set data_macro_pattern {^u_data_pipe\.g_half\[(\d)\]\.g_beat\[(\d)\]\.g_pair\[(\d)\]\.u_sram\.u_macro$}
set check_macro_pattern {^u_data_pipe\.g_half\[(\d)\]\.u_sram_check\.u_macro$}
set tag_macro_pattern {^u_tag_pipe\.g_macro\[(\d)\]\.u_sram\.u_macro$}

# Pins: every signal pin on the south edge, which faces the spine
set pin_layer M5
set pin_length 0.288
set pin_min_tracks 3

# Power grid: rails on M1 and M2, straps on M5, which is also the block's supply pin layer
set rail_pitch 0.54
set strap_width 0.12
set strap_pitch 4.32

# Routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4

# Scan: ten chains on the bank's own scan ports, in west-to-east strips
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 10
set scan_strip_columns 4
set root_clock_gate u_clock_gate.u_cell

# Placement: ports held by case analysis get their buffers by name
set case_analysis_ports {scan_en test_mode}
set place_density 0.60
set legalize_displacement {40 90}
set routing_adjustment 0.25

# Clock tree: BUFx12 throughout, and a buffer beside each macro clock pin
set clock_buffers BUFx12_ASAP7_75t_L
set clock_root_buffer BUFx12_ASAP7_75t_L

# Repair: setup at the slow corner and hold at the fast one, with margins
set setup_margin 20
set hold_margin 8
# Slew and capacitance keep 10% in hand at the last repair, since extraction
# raised seven flop inputs 16 ps over the kit's 320 ps after routing
set slew_margin 10
set cap_margin 10
# The macros' clock pins get 25 ps of hold margin above the constraints' 10,
# since extraction delays their capture clocks beyond the estimate
set macro_hold_uncertainty 35
set hold_buffer_percent 50
# The scan inputs' hold repair asks this much more (ps). In run bank-18 the
# extracted clock reached the head of chain 6 17 ps later than the global
# route's estimate, and scan_in[6] missed hold by 9.1 ps at SS.
set scan_input_hold_margin 25

# Detailed routing and fill
set route_iterations 32
# A reroute round routes the whole bank again for about half an hour, so
# the bank takes none
set reroute_rounds 0
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
