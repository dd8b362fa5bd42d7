# Cluster placement stage

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/2_scan.odb
source flow/cluster/spine_regions.tcl
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_flow_dont_use

# Place globally, each unit inside its region. Timing-driven placement is
# left off: its passes rebuffer the whole design and took over ten minutes
# each at this size, and the regions already hold each unit where its data
# flows.
global_placement -density $place_density
spread_spine_edges $spine_spread_depth $spine_spread_factor

# Place the link repeaters in the channels and beside the outer ways, and
# each way's own reset and enable flops at its pins
insert_link_repeaters $link_repeater_cell $link_end_margin
place_way_control_cells $bank_halo

# Stitch the top's scan chains by location, before any parasitics are estimated
source flow/cluster/scan_chains.tcl
estimate_parasitics -placement
report_stage global_place

# Buffer every switching port, including those held by case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port $case_analysis_ports {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
    -buffer_name input_buffer_$port -net_name input_net_$port
}

# Repair slew, capacitance and fanout, and spread the tie cells. Synthesis
# drives some constant fields of the spine's commands from a tie cell through
# one buffer, and repair skips the constant net behind it, which crosses the
# die. Those buffers go first, so that every load gets a tie cell beside it.
# The test
# ports are freed from their case analysis first, since repair_design skips
# constant nets and the test nets and the logic that they hold constant
# cross the whole die.
tie_buffers [tie_driven_buffers]
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 5 $tie_port
}
foreach port $case_analysis_ports {
  unset_case_analysis [get_ports $port]
}
repair_design

# Legalize, with the new cells off the banks and in their regions. Moving
# them lengthens some nets, so a second repair mends those.
settle_new_cells $bank_halo
detailed_placement
estimate_parasitics -placement
repair_design
settle_new_cells $bank_halo
detailed_placement

# Repair setup in the functional mode. The placer is not timing-driven at
# this size, and the merge and tap selects of the chains come out of
# repair_design unsized.
foreach port $case_analysis_ports {
  set_case_analysis 0 [get_ports $port]
}
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 2000 -repair_tns 20
settle_new_cells $bank_halo
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/place_check.rpt

estimate_parasitics -placement
check_constraints place
report_stage place
report_regions place
report_named_paths place
save_stage_image 3_place_density {Nets/*} false {Layers/*} false {Misc/Regions} false \
  {Heat Maps/Placement Density} true

# Save the west end in detail, where cells are large enough to see
set die_top [[ord::get_db_block] dbuToMicrons [[[ord::get_db_block] getDieArea] yMax]]
save_image -area [list 0 0 $west_detail_width $die_top] -width 2000 \
  -display_option {{Nets/*} false} -display_option {{Layers/*} false} -display_option {{Misc/Regions} false} \
  [file normalize $build_dir/images/3_place_west.png]

# Join the supplies of the cells that placement added
global_connect
write_db $build_dir/3_place.odb
