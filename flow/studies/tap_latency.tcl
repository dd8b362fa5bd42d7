# Study: clock arrival of every register by tap, at both corners

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads
read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Write pin, tap and arrival at each corner, in seconds
set channel [open $::env(OUT) w]
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set term [sta::sta_to_db_pin $pin]
  puts $channel "[sta::get_full_name $pin]\t[tap_of $term]\t[dict get $corners ss]\t[dict get $corners ff]"
}
close $channel
puts [format "Mean arrival %.1f ps at ss, %.1f ps at ff" [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
