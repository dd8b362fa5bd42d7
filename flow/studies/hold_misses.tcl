# Study: hold misses of the top after the tree, by source and end
source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count 4
read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
estimate_parasitics -placement
report_worst_slack -min
set paths [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max -0.0]
puts "hold misses: [llength $paths]"
set classes {}
set worst {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set s [expr {[llength [get_ports -quiet $start]] ? "port" : [lindex [split $start /] 0]}]
  set e [lindex [split $end /] 0]
  if {[string match *scan* $start] || [string match */SI $end]} { set kind scan } else { set kind data }
  set key "$s -> $e ($kind)"
  dict incr classes $key
  if {![dict exists $worst $key]} { dict set worst $key [list [get_property $path slack] $start $end] }
}
foreach key [lsort [dict keys $classes]] {
  lassign [dict get $worst $key] slack start end
  puts [format "%6d  %-45s worst %8.1f ps  %s -> %s" [dict get $classes $key] $key $slack $start $end]
}
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 2
