# Study: the taps with the clock routed alone

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance 0.0165 -capacitance 0.23
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
file mkdir $report_dir
set channel [open $report_dir/clock_first.txt w]

# Write each tap's mean register latency at both corners
proc report_taps {label} {
  global channel
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend found $tap [list [dict get $corners ss] [dict get $corners ff]]
    }
  }
  set line [format "%s: register mean %.1f ps at ss" $label [mean_clock_arrival clk ss]]
  puts $line
  puts $channel $line
  dict for {tap values} $found {
    set ss [expr {1e12 * [tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    set ff [expr {1e12 * [tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}]
    set line [format "%s: tap %-10s %7.1f ps at ss %7.1f ps at ff" $label $tap $ss $ff]
    puts $line
    puts $channel $line
  }
  flush $channel
}

# Hide every routable net but the clock's from the router by marking it
# special, and route the clock alone
set hidden {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL RESET SCAN TIEOFF ANALOG} && ![$net isSpecial]} {
    $net setSpecial
    lappend hidden $net
  }
}
puts "Hid [llength $hidden] signal nets from the router"
set start [clock seconds]
global_route -congestion_iterations $congestion_iterations -allow_congestion
puts "Clock route took [expr {[clock seconds] - $start}] s"

# Read the taps with the clock routed alone. The signal nets stay hidden
# and unrouted, so only the clock's arrivals are read. Routing the signals
# incrementally around the kept clock crashed in GlobalRouter::addDirtyNet,
# since the router never knew the hidden nets.
estimate_parasitics -global_routing
report_taps "clock alone"
close $channel
