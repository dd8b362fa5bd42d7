# Study: timing ECO with new cells on the routed top

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

# Repair on the routed database before fill: the spine's long nets, setup
# at the slow corner within a bounded number of passes, and hold. Changed
# nets are estimated on M2 and M3.
set eco_route_estimate_layers {M2 M3}
set eco_route_setup_margin 0
set eco_route_max_passes 300
set eco_route_tns_percent 10

# Repair hold on the extracted wires with 5 ps of margin, which covers the
# few ps by which flat timing reads hold inside a way worse than the way's
# own run.
set eco_route_hold_margin 5

read_cluster_design $build_dir/6_route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $eco_route_estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Estimate every net first, so that repair estimates the nets that it
# changes, and then read the routed wires' parasitics over the estimates.
# The parasitics come from the final stage of the same route, since an
# extraction rewrites the wires of the database in its session. Changed
# nets are estimated on M2 and M3, where the router puts much of the spine.
estimate_parasitics -placement
read_spef -corner ss $build_dir/final_slow.spef
read_spef -corner ff $build_dir/final_fast.spef
report_stage route_eco_start
report_named_paths route_eco_start

# Return each net's pins and their instances' places and masters, to find
# the nets whose wires the repair leaves stale
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    foreach port [$net getBTerms] {
      lappend pins [$port getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep repair on these estimates. On a routed design repair_timing takes
# the changed nets' parasitics from the global router, and with an
# incremental global route open it stopped there with GRT-0703 in its
# first pass.
rename ::design_is_routed ::flow_design_is_routed
proc ::design_is_routed {args} {
  return 0
}

# Repair transitions and capacitance first, on the nets of the ports held
# by case analysis too: the long spine nets were sized for M4 to M7 and run
# on M2 and M3. Then repair setup at the slow corner in the functional mode
# without clones, which count as cells, and hold at the fast one with the
# scan enable free.
unset_case_analysis [get_ports $case_analysis_ports]
repair_design
read_checked_sdc $sdc_file
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $eco_route_setup_margin \
  -max_passes $eco_route_max_passes -repair_tns $eco_route_tns_percent
free_scan_enable
if {[catch {repair_timing -hold -hold_margin $eco_route_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "Hold repair stopped: $message"
}
report_stage route_eco_repaired
report_named_paths route_eco_repaired
write_db $build_dir/6_eco_repaired.odb

# Move the new cells that repair put over a way to the spine's edge at the
# same x, as the flow's own legalization does
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($bank_halo * $dbu) + 1}]
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ways [concat [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax] [$inst getOrient]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $original [$inst getName]]} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  foreach way $ways {
    lassign $way x0 y0 x1 y1 orient
    if {$x + [$master getWidth] <= $x0 - $halo || $x >= $x1 + $halo || $y + [$master getHeight] <= $y0 - $halo || $y >= $y1 + $halo} continue
    if {$orient eq "MX"} {
      $inst setLocation $x [expr {$y1 + $halo}]
    } else {
      $inst setLocation $x [expr {$y0 - $halo - [$master getHeight]}]
    }
    incr moved
    break
  }
}
puts "Moved $moved new cells off the ways"

# Legalize only the new and resized cells. Lock every unchanged cell, and
# take every cell out of its unit region for the legalization, since the
# legalizer could not place a locked link stage flop in its region.
set members {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    dict lappend members [$group getName] $inst
    $group removeInst $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $original $name] && [dict get $original $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "Locked [llength $locked] unchanged cells for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name insts} $members {
  set group [$block findGroup $name]
  foreach inst $insts {
    $group addInst $inst
  }
}
check_placement -verbose -report_file_name $report_dir/route_eco_check.rpt

# List every net whose pins, cells or places changed, and save the placed
# database with that list
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
set channel [open $report_dir/route_eco_nets.txt w]
puts $channel [join $changed "\n"]
close $channel
write_db $build_dir/6_eco_placed.odb
puts "ECO nets to route: [llength $changed]"

# Route globally for the new guides, destroy the changed nets' wires and
# route them again in detail. The other nets keep their wires.
global_route -congestion_iterations $congestion_iterations -allow_congestion
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [llength $changed]
detailed_route -output_drc $report_dir/route_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  set nets [violation_nets $report_dir/route_eco_drc.rpt]
  puts "Reroute round $round: $violations violations on [llength $nets] nets"
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $report_dir/route_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
}
set channel [open $report_dir/route_eco_summary.txt w]
puts $channel "nets_rerouted $rerouted"
puts $channel "drc $violations"
close $channel
puts "ECO route violations: $violations"

global_connect
write_db $build_dir/6_eco.odb
