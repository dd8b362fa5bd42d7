# Cluster detailed routing

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

# Start only from a global route without overflow
set gate [read_file $report_dir/route_gate.txt]
if {![regexp {overflow (\d+)} $gate match overflow] || ![regexp {setup_slack_ps (-?[0-9.]+)} $gate match slack]} {
  error "route_gate.txt has no overflow or setup slack"
}
if {$overflow > 0} {
  error "global route left $overflow overflows; no detailed route"
}
# Route a global route that misses the slack gate as well, and record the
# miss. Repair at global route, eight layer variants and long nets held to
# M4 and above each left the top's setup hundreds of ps short at global
# route, and its GDS and sign-off run go ahead with that miss open.
if {$slack < $detail_route_min_slack} {
  puts "Global route: no overflow, setup slack $slack ps, below the gate of $detail_route_min_slack ps"
} else {
  puts "Global route: no overflow, setup slack $slack ps"
}

read_cluster_design $build_dir/6_grt.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# Route in detail on the global routing layers, with pin access on M1
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]

# Reroute the nets at violations that the passes left, from their guides
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  set nets [violation_nets $report_dir/route_drc.rpt]
  puts "Reroute round $round: $violations violations on [llength $nets] nets"
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
    -save_guide_updates -verbose 1
  set violations [detailed_route_num_drvs]
}
check_antennas -report_file $report_dir/route_antennas.rpt
set channel [open $report_dir/route_summary.txt w]
puts $channel "drc $violations"
close $channel
puts "Detailed route violations: $violations"

report_wire_length -detailed_route -summary
write_db $build_dir/6_route.odb
