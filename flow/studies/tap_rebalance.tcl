# Study: rebalance the clock taps on global-route parasitics

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $::env(GRT_DB)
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
set dbu [$block getDbUnitsPerMicron]
set step $clock_delay_step
set out $report_dir/tap_rebalance.txt
file mkdir $report_dir
set channel [open $out w]

# Return each tap's mean register latency at a corner, in ps
proc tap_means {corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend found $tap [dict get $corners $corner]
    }
  }
  set means {}
  dict for {tap values} $found {
    dict set means $tap [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Write the taps, the mean and the slack of one state
proc report_state {label} {
  global channel
  estimate_parasitics -global_routing
  set line [format "%s: setup %.1f ps, hold %.1f ps, register mean %.1f ps at ss and %.1f ps at ff" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [mean_clock_arrival clk ss] [mean_clock_arrival clk ff]]
  puts $line
  puts $channel $line
  set ff [tap_means ff]
  dict for {tap mean} [tap_means ss] {
    set line [format "%s: tap %-10s %7.1f ps at ss %7.1f ps at ff" $label $tap $mean [dict get $ff $tap]]
    puts $line
    puts $channel $line
  }
}

# Route as the flow's global route stage does, and read the taps
global_route -congestion_iterations $congestion_iterations -allow_congestion
report_state before

# Put a delay cell right after a tap, in front of all its loads. The cells
# are made in the database, because insert_buffer crashed in its
# legalization (Opendp::pointOffMacro) once incremental routing had begun.
proc add_delay_cell {tap_inst name} {
  global block clock_delay_cell
  set output [[$tap_inst findITerm Y] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $net
    }
  }
  [$inst findITerm A] connect $output
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$tap_inst getLocation]
  $inst setPlacementStatus PLACED
}

# Take a delay cell out of its chain, its loads back on its input net
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Move each tap toward the registers' mean at the slow corner, adding delay
# cells behind an early tap and taking them off a late one
set target [mean_clock_arrival clk ss]
set means [tap_means ss]
estimate_parasitics -placement
global_route -start_incremental
set added 0
set removed 0
dict for {tap mean} $means {
  set count [expr {int(round(($target - $mean) / $step))}]
  set tap_inst [$block findInst clock_tap_$tap]
  if {$count > 0} {
    for {set i 0} {$i < $count} {incr i} {
      add_delay_cell $tap_inst clock_rebalance_${tap}_$i
      incr added
    }
  } elseif {$count < 0} {
    set names {}
    foreach inst [$block getInsts] {
      if {[string match clock_delay_${tap}* [$inst getName]]} {
        lappend names [$inst getName]
      }
    }
    set cells [lrange [lsort $names] 0 [expr {-$count - 1}]]
    foreach name $cells {
      remove_delay_cell [$block findInst $name]
      incr removed
    }
  }
  puts [format "Tap %-10s %+d delay cells" $tap $count]
  puts $channel [format "tap %s delay cells %+d" $tap $count]
}
settle_new_cells $bank_halo
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/tap_rebalance_congestion.rpt
puts $channel "added $added removed $removed"
report_state after
close $channel
puts [read_file $out]
