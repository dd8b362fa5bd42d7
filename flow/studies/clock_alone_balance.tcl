# Study: balance the taps on routes of the clock alone, then route all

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

# Return the net at the end of a tap's chain of delay cells
proc chain_end {tap} {
  set net [[[[ord::get_db_block] findInst clock_tap_$tap] findITerm Y] getNet]
  for {set depth 0} {$depth < 100} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      set name [[$term getInst] getName]
      if {[$term isInputSignal] && ([string match clock_delay_${tap}* $name] || [string match clock_balance_${tap}_* $name])} {
        set next [[[$term getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      return $net
    }
    set net $next
  }
  error "the delay chain of tap $tap does not end"
}

# Add a delay cell at the end of a tap's chain, in front of its tree but
# not of the ways' clock buffers
proc add_delay_cell {tap name} {
  global clock_delay_cell block
  set end [chain_end $tap]
  set driver [[$end getFirstOutput] getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_delay_cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach term [$end getITerms] {
    if {[$term isInputSignal] && ![string match clock_way_* [[$term getInst] getName]]} {
      $term disconnect
      $term connect $net
    }
  }
  [$inst findITerm A] connect $end
  [$inst findITerm Y] connect $net
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
}

# Take the last delay cell off a tap's chain, unless a way's clock buffer
# hangs on its output
proc remove_delay_cell {tap} {
  set end [chain_end $tap]
  set inst [[$end getFirstOutput] getInst]
  if {[string match clock_tap_* [$inst getName]]} {
    return 0
  }
  foreach term [$end getITerms] {
    if {[$term isInputSignal] && [string match clock_way_* [[$term getInst] getName]]} {
      return 0
    }
  }
  set input [[$inst findITerm A] getNet]
  foreach term [$end getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $end
  return 1
}

# Return each tap's mean register latency at the slow corner, in ps
proc tap_means {} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap ne ""} {
      dict lappend found $tap [dict get $corners ss]
    }
  }
  set means {}
  dict for {tap values} $found {
    dict set means $tap [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Hide every signal net from the router, so that it routes the clock alone
proc hide_signals {} {
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL RESET SCAN TIEOFF ANALOG} && ![$net isSpecial]} {
      $net setSpecial
      lappend hidden $net
    }
  }
  return $hidden
}

# Balance the taps on routes of the clock alone
set rounds 3
for {set round 0} {$round <= $rounds} {incr round} {
  set hidden [hide_signals]
  global_route -congestion_iterations $congestion_iterations -allow_congestion
  estimate_parasitics -global_routing
  report_taps "round $round, clock alone"
  foreach net $hidden {
    $net clearSpecial
  }
  if {$round == $rounds} break
  set target [mean_clock_arrival clk ss]
  set means [tap_means]
  estimate_parasitics -placement
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $clock_delay_step))}]
    set done 0
    for {set i 0} {$i < abs($count)} {incr i} {
      if {$count > 0} {
        add_delay_cell $tap clock_balance_${tap}_${round}_$i
        incr done
      } elseif {[remove_delay_cell $tap]} {
        incr done -1
      }
    }
    puts $channel [format "round %d: tap %s %+d delay cells" $round $tap $done]
  }
  settle_new_cells $bank_halo
  detailed_placement
}

# Route everything as the global route stage does
global_route -congestion_iterations $congestion_iterations -allow_congestion
estimate_parasitics -global_routing
report_taps "all nets"
puts $channel [format "all nets: setup %.1f ps, hold %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $channel
puts [read_file $report_dir/clock_first.txt]
