# Cluster clock tree stage

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/3_place.odb
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
# Estimate clock wires at the RC that run route-2's routed trunk carried for
# each um between its pins: 16.5 ohm and 0.23 fF (the SPEF of its final
# database), against 15.6 ohm and 0.17 fF for the average of M5 and M6. The
# trunk's stages came out about 20 ps slower than that average's estimate.
set clock_wire_resistance 0.0165
set clock_wire_capacitance 0.23
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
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

# Collect the clock pins of clk: flops and clock gates go to the taps, and
# the ways' clock pins come off the net until the taps are balanced
set clock_net [[$clock_port getNet] getName]
set sinks {}
set way_pins {}
foreach term [[$block findNet $clock_net] getITerms] {
  if {![$term isInputSignal]} continue
  if {[[[$term getInst] getMaster] isBlock]} {
    $term disconnect
    lappend way_pins $term
  } else {
    lappend sinks $term
  }
}
puts "clk drives [llength $sinks] clock pins and [llength $way_pins] way clock pins"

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

# Add one tap for each level and column, each behind a feed buffer of its
# own at its node. In run route-2 each node drove its three taps on one
# net of about 400 um, and the taps' registers came out between 13 ps
# earlier and 66 ps later than estimated at the slow corner. A feed buffer
# gives each tap a point-to-point wire, whose delay the estimate follows.
set west_x [lindex $channel_x 0]
set east_x [lindex $channel_x 2]
set taps [dict create \
  controller [list $controller_x $west_node $west_x] \
  level0 [list [lindex $level_x 0] $west_node $west_x] \
  level1 [list [lindex $level_x 1] $west_node $west_x] \
  level2 [list [lindex $level_x 2] $east_node $east_x] \
  level3 [list [lindex $level_x 3] $east_node $east_x] \
  memif [list $memif_x $east_node $east_x]]
set tap_nets {}
set tap_sinks {}
dict for {name tap} $taps {
  lassign $tap x from_net node_x
  set feed_net [trunk_buffer clock_feed_$name $from_net $node_x $trunk_y]
  dict set tap_nets $name [trunk_buffer clock_tap_$name $feed_net $x $trunk_y]
}

# Feed each level's two ways from a buffer of their own at the node, beside
# the taps' feed buffers. Hung on the taps, the ways made every tap wait for
# the way's own tree of about 310 ps at the slow corner, which run route-3
# paid with delay cells on every tap.
set way_feeds {}
if {$way_feed_source eq "node"} {
  dict for {name tap} $taps {
    if {![string match level* $name]} continue
    lassign $tap x from_net node_x
    dict set way_feeds $name [trunk_buffer clock_way_feed_$name $from_net $node_x $trunk_y]
  }
}

# Return the tap of the column at an x: the columns end at the channels'
# middles, and the controller and memif columns at the first and last ways
set bounds [list [lindex $columns 0 0] {*}$channel_x [lindex $columns end 1]]
proc column_tap {x} {
  global bounds
  if {$x < [lindex $bounds 0]} {
    return controller
  }
  if {$x >= [lindex $bounds end]} {
    return memif
  }
  set level 0
  while {$x >= [lindex $bounds [expr {$level + 1}]]} {
    incr level
  }
  return level$level
}

# Move every sink to the tap of its column
foreach term $sinks {
  set name [column_tap [sink_x $term]]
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
  -sink_clustering_enable -sink_clustering_max_diameter $clock_leaf_diameter -balance_levels \
  -obstruction_aware -apply_ndr none

# Time with the tree, with the port budgets counted from its mean arrival
set ::clock_tree_built 1
read_checked_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

# Return the early and late insertion delay of a way's timing view at the
# rising edge, in ps. A view written from a placed way, before its tree,
# has none.
proc way_insertion_delay {liberty} {
  set text [read_file $liberty]
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "$liberty does not give its times in ps"
  }
  set delays {}
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\);} $type]
    if {[regexp $pattern $text match value]} {
      lappend delays $value
    }
  }
  if {[llength $delays] == 0 && [string match *_clock_tree_path* $text]} {
    error "$liberty has a clock tree path in a form that the flow does not read"
  }
  return $delays
}

# Return the mean latency of the rising clock at a pin, in ps
proc pin_latency {name corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [expr {1e12 * [dict get $times clk $corner]}]
}

# Delay the shallower taps until their registers meet the slowest tap's
# mean latency. The tree builder balances the tree below each tap but not
# the taps against each other, and the controller and memif taps, with
# thousands of registers, get the deepest trees.
set means [tap_latencies]
set target [tcl::mathfunc::max {*}[dict values $means]]

# Allow for the wire from a level's tap to a way's clock buffer, up to
# 120 um on M5 and M6
set way_wire_allowance 20.0

# Delay every tap further where a way fed from its level's tap would clock
# its registers after the top's. The ways' own trees are deeper than the
# taps' trees, and the delay buffers stand behind the taps' outputs, where
# the ways are fed.
set way_delay_ss [way_insertion_delay [dict get $bank_libs ss]]
if {[llength $way_delay_ss] > 0} {
  set way_delay_ss [expr {([lindex $way_delay_ss 0] + [lindex $way_delay_ss end]) / 2}]
  foreach level {level0 level1 level2 level3} {
    set feed clock_tap_$level
    if {[dict exists $way_feeds $level]} {
      set feed clock_way_feed_$level
    }
    set need [expr {[pin_latency $feed/Y ss] + $way_buffer_allowance + $way_wire_allowance + $way_delay_ss}]
    puts [format "Way feed %-22s output %6.1f ps, a way's registers from it at %6.1f ps" $feed \
      [pin_latency $feed/Y ss] $need]
    set target [expr {max($target, $need)}]
  }
}
puts [format "Tap register target %.1f ps" $target]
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

# Return the tap above a clock buffer through buffers alone, or nothing for
# a buffer below a clock gate, whose branch stops while the gate is shut
proc buffer_tap {inst} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] match tap]} {
      return $tap
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return ""
}

# Find each way's target: the registers' mean latency less the way's own
# insertion delay, at each corner
set way_targets {}
set way_delays {}
foreach corner {ss ff} {
  set delays [way_insertion_delay [dict get $bank_libs $corner]]
  if {[llength $delays] == 0} {
    puts "Way view [dict get $bank_libs $corner] has no clock tree path; its clock pin is balanced to the registers"
    set delays {0.0 0.0}
  }
  set delay [expr {([lindex $delays 0] + [lindex $delays end]) / 2}]
  dict set way_delays $corner $delay
  dict set way_targets $corner [expr {[mean_clock_arrival clk $corner] - $delay}]
  puts [format "Corner %s: register mean latency %.1f ps, way insertion delay %.1f ps, way clock pin target %.1f ps" \
    $corner [mean_clock_arrival clk $corner] $delay [dict get $way_targets $corner]]
}
set target [dict get $way_targets ss]

# Find the ungated clock buffers that may feed a way: its level's tap and
# the buffers below it within reach of the way's pin. The trunk is left
# out, because its buffers stand far from most pins and an unbuffered wire
# from them comes out later than the tap. The tree builder's dummy loads
# drive nothing and are left out too.
set feeds {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} continue
  if {[set tap [buffer_tap $inst]] ne ""} {
    dict lappend feeds $tap $inst
  }
}

# Return the feed of a way: the latest buffer output that still lets the
# way's buffer meet the target, or else the earliest, normally the tap
proc pick_feed {term allowance} {
  global feeds target way_feed_distance dbu way_feeds block
  set box [$term getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set tap [column_tap [expr {double($pin_x) / $dbu}]]
  if {[dict exists $way_feeds $tap]} {
    return [$block findInst clock_way_feed_$tap]
  }
  set best ""
  set earliest ""
  foreach inst [dict get $feeds $tap] {
    lassign [$inst getLocation] x y
    set near [expr {abs($x - $pin_x) + abs($y - $pin_y) <= $way_feed_distance * $dbu}]
    if {!$near && ![string match clock_tap_* [$inst getName]]} continue
    set latency [pin_latency [$inst getName]/Y ss]
    if {$latency + $allowance <= $target && ($best eq "" || $latency > [lindex $best 1])} {
      set best [list $inst $latency]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 1]} {
      set earliest [list $inst $latency]
    }
  }
  return [lindex [expr {$best ne "" ? $best : $earliest} ] 0]
}

# Hang each way's clock pin on a buffer beside it, fed from its level's
# tree where the clock is the target less the buffer's own delay. A way
# whose pin comes out later than the target is fed again from an earlier
# buffer, and one that comes out earlier gets delay buffers.
set gap [expr {round(($bank_halo + 0.54) * $dbu)}]
set master [[ord::get_db] findMaster $way_clock_buffer]
set way_buffers {}
foreach term $way_pins {
  set way [$term getInst]
  set name [$way getName]
  set buffer [odb::dbInst_create $block $master clock_way_$name]
  set net [odb::dbNet_create $block clock_way_${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $term connect $net
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$way getOrient] eq "R0"} {
    set y [expr {[[$way getBBox] yMin] - $gap - [$master getHeight]}]
  } else {
    set y [expr {[[$way getBBox] yMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set way_buffers $name [list $buffer $term $way_buffer_allowance]
}
estimate_parasitics -placement

# Choose the feeds of a round before connecting any, since each change to
# the netlist times the design again
for {set round 1} {$round <= 2} {incr round} {
  set choices {}
  dict for {name entry} $way_buffers {
    lassign $entry buffer term allowance
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      set late [expr {[pin_latency $name/$bank_clock_pin ss] - $target}]
      if {$late <= $clock_delay_step / 2} continue
      set allowance [expr {$allowance + $late}]
    }
    dict set choices $name [list [pick_feed $term $allowance] $allowance]
  }
  dict for {name choice} $choices {
    lassign $choice feed allowance
    lassign [dict get $way_buffers $name] buffer term
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$feed findITerm Y] getNet]
    dict set way_buffers $name [list $buffer $term $allowance]
    puts [format "Round %d: %s fed from %s, allowing %.1f ps for its buffer" $round $name [$feed getName] $allowance]
  }
  estimate_parasitics -placement
}
set counts {}
dict for {name entry} $way_buffers {
  set early [expr {$target - [pin_latency $name/$bank_clock_pin ss]}]
  dict set counts $name [expr {max(0, int(round($early / $clock_delay_step)))}]
}
dict for {name entry} $way_buffers {
  lassign $entry buffer
  set count [dict get $counts $name]
  set location [lmap value [$buffer getLocation] {expr {double($value) / $dbu}}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [$buffer getName]/A] \
      -location $location -buffer_name clock_delay_$name -net_name clock_delay_${name}_net
  }
  dict set way_buffers $name [concat [lrange $entry 0 2] $count]
}
estimate_parasitics -placement

# Write each way's clock pin against its target, and where the cfg_clk tree
# stands
set channel [open $report_dir/cts_ways.rpt w]
puts $channel [format "%-8s %-36s %6s %9s %9s %9s %9s" way feed delays ss_ps ss_target ff_ps ff_target]
dict for {name entry} $way_buffers {
  lassign $entry buffer term allowance count
  set driver [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
  while {[string match clock_delay_${name}* [$driver getName]]} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  puts $channel [format "%-8s %-36s %6d %9.1f %9.1f %9.1f %9.1f" $name [$driver getName] $count \
    [pin_latency $name/$bank_clock_pin ss] $target [pin_latency $name/$bank_clock_pin ff] [dict get $way_targets ff]]
}
set cfg_boxes {}
foreach pin [dict keys [dict get [::clock_arrival::latencies] cfg_clk]] {
  lappend cfg_boxes [[[sta::sta_to_db_pin $pin] getInst] getLocation]
}
set xs [lmap location $cfg_boxes {expr {double([lindex $location 0]) / $dbu}}]
set ys [lmap location $cfg_boxes {expr {double([lindex $location 1]) / $dbu}}]
puts $channel [format "cfg_clk: %d registers within x %.1f to %.1f um and y %.1f to %.1f um" [llength $cfg_boxes] \
  [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
close $channel
puts [read_file $report_dir/cts_ways.rpt]

# Legalize, with the tree's buffers off the banks
settle_new_cells $bank_halo
detailed_placement
estimate_parasitics -placement
report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew -setup >> $report_dir/cts_latency.rpt
report_clock_skew -hold >> $report_dir/cts_latency.rpt
puts [read_file $report_dir/cts_latency.rpt]
report_stage cts_built
report_named_paths cts_built

# Repair the tree's new loads and the nets of the ports held by case
# analysis, which repair leaves alone while they are constant and which the
# shift mode switches. Then repair setup at the slow corner and hold at the
# fast one, each with a margin, with the scan enable free for hold.
read_checked_sdc $sdc_file
check_constraints cts
unset_case_analysis [get_ports $case_analysis_ports]
set_wire_rc -signal -layers $repair_estimate_layers
estimate_parasitics -placement
set link_spans [get_nets -quiet *link_span*]
puts "Repairing transitions on [join $repair_estimate_layers {, }] wires, [llength $link_spans] link spans kept"
set_dont_touch $link_spans
repair_design
unset_dont_touch $link_spans
set_wire_rc -signal -layers $estimate_layers
settle_new_cells $bank_halo
detailed_placement
read_checked_sdc $sdc_file
free_scan_enable
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin -max_passes $repair_max_passes -repair_tns $repair_tns_percent
# Keep the database when hold repair reaches its buffer limit, so that the
# remaining misses can be read and the later stages still run
unset_dont_use [get_lib_cells $hold_buffer_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "Hold repair stopped: $message"
}

# Mend the register inputs that hold repair left, each with hold cells at
# its own pin. Repair buffers a driver for all of its loads, and it refuses
# where another load has no setup to spare (RSZ-0064): in run route-3,
# fill_hdr[5] into u_memif/accepted_beat_q_reg stayed at -68 ps at the fast
# corner with 227 ps of setup to spare. The new cells stand at the pin, so
# their short nets go unestimated until the loop ends.
set hold_pin_cell [lindex $hold_buffer_cells end]
set hold_pin_limit 8
estimate_parasitics -placement
set names {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $hold_margin] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend names [get_full_name $pin]
  }
}
set mended 0
set cells 0
foreach name $names {
  set pin [get_pins $name]
  set location [lmap value [[[sta::sta_to_db_pin $pin] getInst] getLocation] {expr {double($value) / $dbu}}]
  set added 0
  while {$added < $hold_pin_limit && [get_property $pin slack_min] < $hold_margin &&
         [get_property $pin slack_max] > 2 * $setup_margin} {
    insert_buffer -buffer_cell $hold_pin_cell -load_pins [get_pins $name] -location $location \
      -buffer_name hold_pin -net_name hold_pin_net
    incr added
  }
  if {$added > 0} {
    incr mended
    incr cells $added
  }
}
puts "Mended $mended register inputs with $cells $hold_pin_cell cells at their own pins"
estimate_parasitics -placement
set_flow_dont_use
settle_new_cells $bank_halo
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_check.rpt

estimate_parasitics -placement
report_stage cts
report_named_paths cts
global_connect
write_db $build_dir/5_cts.odb
