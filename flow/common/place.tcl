# Placement stage: global placement, scan chains, port buffers, design repair and legalization

set block_name $::env(FLOW_BLOCK)
source flow/common/procs.tcl
source flow/$block_name/setup.tcl
set_thread_count 4

read_libraries
read_db $build_dir/2_scan.odb
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location, before any parasitics are estimated
source flow/common/scan_chains.tcl
estimate_parasitics -placement
report_stage global_place

# Buffer every switching port, including those held by case analysis
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
foreach port $case_analysis_ports {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $port \
    -buffer_name input_buffer_$port -net_name input_net_$port
}

# Spread the tie cells
foreach tie_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 5 $tie_port
}

# Repair slew, capacitance and fanout, then legalize. Repair puts buffers on
# the macro pins' wires up in the channels, where there are no rows, and
# legalizing moves them down to the mouths, so a second repair mends the nets
# that grew longer.
repair_design
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose -report_file_name $report_dir/place_check.rpt

estimate_parasitics -placement
check_constraints place
report_stage place
save_stage_image 3_place {Nets/*} false {Layers/*} false
write_db $build_dir/3_place.odb
