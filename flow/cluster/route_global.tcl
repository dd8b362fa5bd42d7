# Cluster global routing

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers $clock_estimate_layers
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, keeping the result where it overflows, so that the reports show
# where
utl::teeFileBegin $report_dir/route_global.log
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
utl::teeFileEnd
if {![regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} [read_file $report_dir/route_global.log] match overflow]} {
  error "no overflow total in route_global.log"
}
puts "Global route overflow: $overflow"

estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage route_global
report_named_paths route_global
report_spine_congestion route_global

# Leave repair to the clock stage and to the ECO on the routed database. At
# this size, repair_design on global-route parasitics reroutes every net it
# touches incrementally, and it made no progress in 62 minutes.
check_placement -verbose -report_file_name $report_dir/route_check.rpt
save_stage_image 6_grt_congestion {Nets/*} false {Layers/*} false {Instances/StdCells/*} false \
  {Heat Maps/Routing Congestion} true

# Write the figures that the detailed route starts from
set channel [open $report_dir/route_gate.txt w]
puts $channel "overflow $overflow"
puts $channel [format "setup_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "hold_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
puts [read_file $report_dir/route_gate.txt]

# Write the netlist and the estimated parasitics of each corner, so that
# flat timing can be tried before the detailed route
estimate_parasitics -global_routing -spef_file $build_dir/6_grt.spef
write_verilog -remove_cells [physical_only_masters] $build_dir/6_grt.v

global_connect
write_db $build_dir/6_grt.odb
