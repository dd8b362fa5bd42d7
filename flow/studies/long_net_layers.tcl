# Study: global route with long nets held to the clock layers

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads
set min_length $::env(MIN_LENGTH)
read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Mark every signal net of at least MIN_LENGTH um of half-perimeter as a
# clock net for the route. The router gives a clock net that drives no
# register the clock's layer range (M4 to M7), and it has no other range
# for a single net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set promoted {}
set total 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  set length [expr {double([$box dx] + [$box dy]) / $dbu}]
  if {$length >= $min_length} {
    lappend promoted $net
    set total [expr {$total + $length}]
  }
}
puts [format "Holding %d nets of %.0f um or more to M4 and above, %.0f um of half-perimeter in all" \
  [llength $promoted] $min_length $total]
foreach net $promoted {
  $net setSigType CLOCK
}

# Route, restore the nets' type and time
utl::teeFileBegin $report_dir/route_global.log
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose
utl::teeFileEnd
foreach net $promoted {
  $net setSigType SIGNAL
}
estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_stage route_global
report_named_paths route_global
report_spine_congestion route_global
