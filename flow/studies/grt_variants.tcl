# Study: global route variants of a placed top
source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads
set variant $::env(VARIANT)
read_cluster_design $::env(PLACE_DB)
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
if {[info exists ::env(LAYER_ADJ)]} {
  set layer_adjustments $::env(LAYER_ADJ)
}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[$block findRegion spine] getBoundaries] 0]
set spine_um [list [expr {[$box xMin]/double($dbu)}] [expr {[$box yMin]/double($dbu)}] [expr {[$box xMax]/double($dbu)}] [expr {[$box yMax]/double($dbu)}]]
puts "spine $spine_um"
set args {}
if {[string match *region* $variant]} {
  set_global_routing_region_adjustment $spine_um -layer M2 -adjustment $::env(M2_ADJ)
  set_global_routing_region_adjustment $spine_um -layer M3 -adjustment $::env(M3_ADJ)
}
if {[string match *pessimistic* $variant]} {
  set_wire_rc -signal -layer M2
  estimate_parasitics -placement
  report_worst_slack -max
}
if {[string match *resaware* $variant]} {
  lappend args -resistance_aware
  set_debug_level GRT resAware 1
}
if {[string match *cugr* $variant]} {
  lappend args -use_cugr
}
if {[info exists ::env(CRIT)]} {
  lappend args -critical_nets_percentage $::env(CRIT)
}
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose {*}$args
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
report_wire_length -global_route -summary
report_worst_slack -max
report_tns
report_named_paths grt
report_spine_congestion grt
write_db $build_dir/4_grt.odb
