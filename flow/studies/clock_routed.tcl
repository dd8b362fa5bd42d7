# Study: clock latency with placement and global-route wires

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads
set out $::env(STUDY_DIR)
read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Write each clock pin's latency at SS and FF, in ps
proc write_latencies {file} {
  set channel [open $file w]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set term [sta::sta_to_db_pin $pin]
    puts $channel [format "%s/%s %.1f %.1f" [[$term getInst] getName] [[$term getMTerm] getName] \
      [expr {1e12 * [dict get $corners ss]}] [expr {1e12 * [dict get $corners ff]}]]
  }
  close $channel
}

# Time with placement wires, then route and time with global-route wires
estimate_parasitics -placement
write_latencies $out/latency_placement.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $out/paths_placement.rpt
puts "Placement latencies written"
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
write_latencies $out/latency_global_route.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $out/paths_global_route.rpt
puts "Global-route latencies written"
write_db $out/4_grt.odb
