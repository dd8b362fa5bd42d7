# Routing stage: global route, repair on routed wires, antennas and detailed route

set block_name $::env(FLOW_BLOCK)
source flow/common/procs.tcl
source flow/$block_name/setup.tcl
# Pin eight threads, so that detailed routing repeats exactly
set_thread_count 8

read_libraries
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
add_macro_hold_margin
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Route globally, stopping on overflow
utl::teeFileBegin $report_dir/route_global.log
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $report_dir/route_congestion.rpt
utl::teeFileEnd
estimate_parasitics -global_routing
report_stage route_global

# Repair slew and capacitance on the routed wires, then setup and hold, and
# reroute the nets that each repair and its legalization touched
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
# Keep the database when hold repair reaches its buffer limit, so that the
# remaining misses can be read and the later stages still run. Move the
# scan inputs' minimum arrival earlier for the repair alone, where the
# block asks for more margin there.
if {[info exists scan_input_hold_margin]} {
  set_input_delay {*}$clock_arrival -min [expr {-$scan_input_hold_margin}] [get_ports {scan_in[*]}]
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "Hold repair stopped: $message"
}
if {[info exists scan_input_hold_margin]} {
  set_input_delay {*}$clock_arrival -min 0 [get_ports {scan_in[*]}]
}
global_route -start_incremental
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $report_dir/route_check.rpt
report_stage route_repair

# Repair antennas with jumpers. ASAP7's technology LEF has no antenna rules
# and the kit has no diode, so this normally finds nothing to do.
repair_antennas -jumper_only

# Route in detail on the global routing layers, with pin access on M1
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations \
  -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]

# Reroute the nets at violations that the passes left. The last markers
# often sit at macro pins and stay through every later pass, while a net
# routed again from its guide finds another way in.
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
