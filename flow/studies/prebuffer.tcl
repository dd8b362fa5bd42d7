# Study: setup repair of a placed top with the spine's routed wire resistance, then global route
source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads
read_cluster_design $::env(PLACE_DB)
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Estimate horizontal wires on M2 and vertical on M3, as the router lays the spine
set_wire_rc -signal -h_resistance 4.62311E-02 -h_capacitance 1.84542E-01 -v_resistance 3.63251E-02 -v_capacitance 1.53955E-01
set link_nets [get_nets -quiet link_span*]
set link_cells [get_cells -quiet link_repeater*]
puts "link nets [llength $link_nets] cells [llength $link_cells]"
set_dont_touch $link_nets
set_dont_touch $link_cells
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_named_paths pessimistic
set start [clock seconds]
repair_design
settle_new_cells $bank_halo
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -max_passes $repair_max_passes -repair_tns $repair_tns_percent
puts "repair took [expr {[clock seconds] - $start}] s"
settle_new_cells $bank_halo
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_named_paths pessimistic_repaired
unset_dont_touch $link_nets
unset_dont_touch $link_cells

source $platform_dir/setRC.tcl
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_named_paths grt
report_spine_congestion grt
write_db $build_dir/4_grt.odb
