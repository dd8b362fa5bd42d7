# Cluster clock tree stage

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/3_place.odb
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_flow_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk's height and the taps' columns from the ways and the clock pin
set clock_port [$block findBTerm clk]
set trunk_y [expr {double([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2 / $dbu}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    lappend columns [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set columns [lsort -real -index 0 $columns]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set level_x [lmap column $columns {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
set channel_x {}
for {set i 0} {$i < 3} {incr i} {
  lappend channel_x [expr {([lindex $columns $i 1] + [lindex $columns [expr {$i + 1}] 0]) / 2}]
}
set controller_x [expr {($core_west + [lindex $columns 0 0]) / 2}]
set memif_x [expr {([lindex $columns end 1] + $core_east) / 2}]
puts [format "Trunk at y %.1f um, levels at x %s um" $trunk_y [join [lmap x $level_x {format %.1f $x}] ", "]]

# Return the x of the centre of a clock pin's instance, a way's too
proc sink_x {term} {
  global dbu
  set box [[$term getInst] getBBox]
  return [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
}

# Add a trunk buffer at a point, driven from a net, and return its output net
proc trunk_buffer {name from_net x y} {
  global block trunk_cell dbu
  set master [[ord::get_db] findMaster $trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Collect the clock pins of clk: flops, clock gates and the ways' clock pins
set clock_net [[$clock_port getNet] getName]
set sinks {}
foreach term [[$block findNet $clock_net] getITerms] {
  if {[$term isInputSignal]} {
    lappend sinks $term
  }
}
puts "clk drives [llength $sinks] clock pins"

# Build the trunk: a repeated run from the clock pin to the middle channel,
# then two equal branches to the outer channels, then one branch to each
# level and column. Every tap sees the same number of buffers.
set trunk_cell $clock_trunk_cell
set root [$block findNet $clock_net]
set middle [lindex $channel_x 1]
set run_step [expr {$middle / $trunk_root_stages}]
set net $root
for {set i 1} {$i <= $trunk_root_stages} {incr i} {
  set net [trunk_buffer clock_trunk_root$i $net [expr {$i * $run_step}] $trunk_y]
}
set west_split [trunk_buffer clock_trunk_west $net [expr {($middle + [lindex $channel_x 0]) / 2}] $trunk_y]
set east_split [trunk_buffer clock_trunk_east $net [expr {($middle + [lindex $channel_x 2]) / 2}] $trunk_y]
set west_node [trunk_buffer clock_trunk_west_node $west_split [lindex $channel_x 0] $trunk_y]
set east_node [trunk_buffer clock_trunk_east_node $east_split [lindex $channel_x 2] $trunk_y]

# Add one tap for each level and column
set taps [dict create \
  controller [list $controller_x $west_node] \
  level0 [list [lindex $level_x 0] $west_node] \
  level1 [list [lindex $level_x 1] $west_node] \
  level2 [list [lindex $level_x 2] $east_node] \
  level3 [list [lindex $level_x 3] $east_node] \
  memif [list $memif_x $east_node]]
set tap_nets {}
set tap_sinks {}
dict for {name tap} $taps {
  lassign $tap x from_net
  dict set tap_nets $name [trunk_buffer clock_tap_$name $from_net $x $trunk_y]
}

# Move every sink to the tap of its column: the columns end at the
# channels' middles, and the controller and memif columns at the first and
# last ways
set bounds [list [lindex $columns 0 0] {*}$channel_x [lindex $columns end 1]]
foreach term $sinks {
  set x [sink_x $term]
  if {$x < [lindex $bounds 0]} {
    set name controller
  } elseif {$x >= [lindex $bounds end]} {
    set name memif
  } else {
    set level 0
    while {$x >= [lindex $bounds [expr {$level + 1}]]} {
      incr level
    }
    set name level$level
  }
  $term disconnect
  $term connect [dict get $tap_nets $name]
  dict incr tap_sinks $name
}
dict for {name count} $tap_sinks {
  puts "Tap $name: $count clock pins"
}

# Build a tree below each tap, below each clock gate and for cfg_clk
set tree_nets [lmap net [dict values $tap_nets] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_trunk_cell -buf_list $clock_buffer_cells \
  -sink_clustering_enable -balance_levels -obstruction_aware -apply_ndr none

# Time with the tree, with the port budgets counted from its mean arrival
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the tap that clocks a clock pin, through the tree's buffers and
# clock gates
proc tap_of {term} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[set net [$term getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] match tap]} {
      return $tap
    }
    set term ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set term $candidate
      }
    }
    if {$term eq ""} {
      return ""
    }
  }
  return ""
}

# Return each tap's mean register latency at the slow corner, in ps
proc tap_latencies {} {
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

# Delay the shallower taps until their registers meet the slowest tap's
# mean latency. The tree builder balances the tree below each tap but not
# the taps against each other, and the controller and memif taps, with
# thousands of registers, get the deepest trees.
set means [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 1} {$round <= 2} {incr round} {
  dict for {tap mean} $means {
    set count [expr {int(round(($target - $mean) / $clock_delay_step))}]
    puts [format "Round %d: tap %-10s mean latency %6.1f ps, %d delay buffers" $round $tap $mean $count]
    set tap_inst [$block findInst clock_tap_$tap]
    set location [lmap value [$tap_inst getLocation] {expr {double($value) / $dbu}}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $clock_delay_cell -net [[[$tap_inst findITerm Y] getNet] getName] \
        -location $location -buffer_name clock_delay_$tap -net_name clock_delay_${tap}_net
    }
  }
  estimate_parasitics -placement
  set means [tap_latencies]
}
dict for {tap mean} $means {
  puts [format "Tap %-10s mean latency %6.1f ps" $tap $mean]
}
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]

# Legalize, with the tree's buffers off the banks
settle_new_cells $bank_halo
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.rpt

estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew -setup >> $report_dir/cts_latency.rpt
report_clock_skew -hold >> $report_dir/cts_latency.rpt
puts [read_file $report_dir/cts_latency.rpt]
check_constraints cts
report_stage cts
report_named_paths cts
global_connect
write_db $build_dir/4_cts.odb
