# Cluster repair ECO on the detailed route

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

# Extract the route in a session of its own, since extraction rewrites the
# wires of the database in its session. A retry after a router stop reads
# the first attempt's parasitics of the same route.
if {![info exists ::env(ROUTE_REPAIR_ATTEMPT)] || $::env(ROUTE_REPAIR_ATTEMPT) == 1} {
  exec openroad -no_init -no_splash -exit flow/cluster/route_extract.tcl >@ stdout 2>@ stderr
}

# Time the routed top on its extracted wires, in both modes at once: the
# functional constraints with the scan enable free, as the clock stage
# repairs hold. Nets that the ECO makes are estimated on the placement.
read_cluster_design $build_dir/6_route.odb
set ::clock_tree_built 1
read_checked_sdc $sdc_file
free_scan_enable
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
estimate_parasitics -placement
read_spef -corner ss $build_dir/6_route.spef
read_spef -corner ff $build_dir/6_route.spef
report_stage route_repair_start
report_named_paths route_repair_start

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# Return whether the ECO added or resized a cell
proc is_changed {inst} {
  global original
  set name [$inst getName]
  return [expr {![dict exists $original $name] || [dict get $original $name] ne [[$inst getMaster] getName]}]
}

# Open an incremental global route before any edit, so that the router
# follows the new cells and nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair transitions and capacitance on the extracted wires, on the nets of
# the ports held by case analysis too. The worst of run route-7's 986
# transition misses at SS was 641 ps at a scan enable pin. The link's
# spans keep their M6 tracks. Repair takes the changed nets' parasitics
# from the placement, since with a routed design it asks the incremental
# global route and stopped there with GRT-0703 in an earlier study.
rename ::design_is_routed ::flow_design_is_routed
proc ::design_is_routed {args} {
  return 0
}
# Keep repair to the flow's cells. Run route-9 left this out, and repair
# put RVT cells in, for which the final stage's fill has no filler
# (DPL-0050).
set_flow_dont_use
unset_case_analysis [get_ports $case_analysis_ports]
set link_spans [get_nets -quiet *link_span*]
set_dont_touch $link_spans
repair_design
unset_dont_touch $link_spans
set transition_cells [expr {[llength [$block getInsts]] - [dict size $original]}]
puts "Route repair: $transition_cells cells for transitions and capacitance"
read_checked_sdc $sdc_file
free_scan_enable
report_stage route_repair_design

# Hold fell by up to 50 ps at FF from the clock stage to sign-off in run
# route-7, as the routed clock moved the memif tap late. Each failing pin
# takes hold cells until it meets this margin (ps), at most this many, and
# keeps this much setup slack (ps).
set hold_eco_margin 10
set hold_eco_pin_limit 6
set hold_eco_setup_guard 10

# Find the register and way input pins that miss hold by less than the
# margin at either corner. Output ports cannot take a cell at the pin and
# are listed apart.
unset_dont_use [get_lib_cells $hold_buffer_cells]
set hold_cell [lindex $hold_buffer_cells end]
set pins {}
set ports {}
foreach path [find_timing_paths -path_delay min -group_path_count 50000 -endpoint_path_count 1 \
    -slack_max $hold_eco_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    lappend ports [get_full_name $pin]
  } else {
    lappend pins [get_full_name $pin]
  }
}
puts "Route repair: [llength $pins] pins and [llength $ports] ports within $hold_eco_margin ps"

# A hold cell on a hold path's branch costs setup only on the paths
# through that branch. Take a branch pin when its setup slack exceeds the
# guard by this much (ps), about the cell's delay at SS.
set hold_branch_cost 80

# Return the input pin nearest the end of a pin's worst hold path whose
# setup slack exceeds the given room, or an empty string. Walk back from
# driver to driver by each cell's input with the pin's hold slack.
proc hold_branch_pin {name room} {
  set pin [get_pins $name]
  set hold [get_property $pin slack_min]
  for {set depth 0} {$depth < 30} {incr depth} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return ""
    }
    # Stop at a way or a register, where the hold path starts
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      return ""
    }
    set next ""
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
      set input [get_pins [$inst getName]/[[$term getMTerm] getName]]
      if {abs([get_property $input slack_min] - $hold) < 0.5} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    if {[get_property $next slack_max] > $room} {
      return [get_full_name $next]
    }
    set pin $next
  }
  return ""
}

# Add hold cells at each pin until it meets the margin, while its setup
# slack leaves room for a cell. A cell that takes setup below the guard is
# taken out again. In a study on the clock stage's database, the timer
# stopped with ORD-2018 on pins upstream of a cell taken out, so a failed
# branch search is counted and ends that pin's repair.
set channel [open $report_dir/route_repair_hold.txt w]
puts $channel "# Route repair: pin, hold slack before and after (ps), setup slack after (ps), cells added"
set added_total 0
set branch_total 0
set search_failures 0
set mended 0
set refused 0
foreach name $pins {
  set pin [get_pins $name]
  set hold_before [get_property $pin slack_min]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set added 0
  while {$added < $hold_eco_pin_limit && [get_property $pin slack_min] < $hold_eco_margin &&
         [get_property $pin slack_max] > $hold_eco_setup_guard + $hold_branch_cost} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] -location $location \
      -buffer_name hold_eco -net_name hold_eco_net
    set term [sta::sta_to_db_pin [get_pins $name]]
    set cell [[[$term getNet] getFirstOutput] getInst]
    if {[get_property [get_pins $name] slack_max] < $hold_eco_setup_guard} {
      remove_buffers [list [$cell getName]]
      incr refused
      break
    }
    incr added
  }

  # Put the rest on the hold path's branches, where the pin's own setup
  # slack leaves no room. Run route-10's four hold misses came from
  # fill_hdr[5] into D pins that a tag bit without setup slack shared.
  set branch_added 0
  while {$added + $branch_added < $hold_eco_pin_limit && [get_property [get_pins $name] slack_min] < $hold_eco_margin} {
    if {[catch {hold_branch_pin $name [expr {$hold_eco_setup_guard + $hold_branch_cost}]} branch]} {
      puts "Route repair: no branch search at $name: $branch"
      incr search_failures
      break
    }
    if {$branch eq ""} break
    lassign [[sta::sta_to_db_pin [get_pins $branch]] getAvgXY] found x y
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $branch] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco -net_name hold_eco_net
    set term [sta::sta_to_db_pin [get_pins $branch]]
    set cell [[[$term getNet] getFirstOutput] getInst]
    if {[get_property [get_pins $branch] slack_max] < $hold_eco_setup_guard} {
      remove_buffers [list [$cell getName]]
      incr refused
      break
    }
    puts $channel [format "%s branch %s %.1f" $name $branch [get_property [get_pins $name] slack_min]]
    incr branch_added
  }
  set pin [get_pins $name]
  puts $channel [format "%s %.1f %.1f %.1f %d" $name $hold_before [get_property $pin slack_min] \
    [get_property $pin slack_max] [expr {$added + $branch_added}]]
  if {$added + $branch_added > 0} {
    incr mended
    incr added_total $added
    incr branch_total $branch_added
  }
}
close $channel
puts "Route repair: $mended pins mended with $added_total $hold_cell cells at the pins and $branch_total on their paths' branches, $refused cells taken out for setup, $search_failures branch searches failed"

# Place each new or resized cell on the free sites nearest its place, row
# by row. The
# legalizer is not used, since with the other cells locked it failed on the
# unit regions, and with them free it moved thousands of routed cells.
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict lappend rows $y [list $x [expr {$x + [[$row getSite] getWidth] * [$row getSiteCount]}] \
    [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_y0 [lindex $row_ys 0]
set row_height [expr {[lindex $row_ys 1] - $row_y0}]

# Mark every used stretch of each row: cells, the ways with their halo,
# hard blockages and the gaps between a row's parts
proc mark_used {y0 y1 x0 x1} {
  global rows occupied row_y0 row_height
  for {set y [expr {$row_y0 + max(0, ($y0 - $row_y0 + $row_height - 1) / $row_height) * $row_height}]} {$y < $y1} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend occupied $y [list $x0 $x1]
    }
  }
}
set occupied {}
set halo [expr {round($bank_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[is_changed $inst] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    mark_used [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}] [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
  } else {
    mark_used [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  mark_used [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set row_ends {}
dict for {y parts} $rows {
  set parts [lsort -integer -index 0 $parts]
  dict set row_ends $y [list [lindex $parts 0 0] [lindex $parts end 1] [lindex $parts 0 2] [lindex $parts 0 3]]
  for {set index 1} {$index < [llength $parts]} {incr index} {
    dict lappend occupied $y [list [lindex $parts [expr {$index - 1}] 1] [lindex $parts $index 0]]
  }
}

# Merge each row's stretches into sorted, disjoint spans with their starts
set spans {}
set starts {}
dict for {y used} $occupied {
  set merged {}
  foreach span [lsort -integer -index 0 $used] {
    lassign $span x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set spans $y $merged
  dict set starts $y [lmap span $merged {lindex $span 0}]
}

# Return the site-aligned x of the free stretch nearest x in one row for a
# cell of the given width, between the limits, or an empty string
proc free_site {y x width {limit_x0 ""} {limit_x1 ""}} {
  global spans starts row_ends
  lassign [dict get $row_ends $y] row_x0 row_x1 site
  set used [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  set count [llength $used]
  set index [lsearch -sorted -integer -bisect [expr {[dict exists $starts $y] ? [dict get $starts $y] : {}}] $x]
  set best ""
  # Gap k lies between span k-1 and span k
  foreach {first step} [list [expr {$index + 1}] 1 $index -1] {
    for {set gap $first} {$gap >= 0 && $gap <= $count} {incr gap $step} {
      set gap0 [expr {$gap == 0 ? $row_x0 : [lindex $used [expr {$gap - 1}] 1]}]
      set gap1 [expr {$gap == $count ? $row_x1 : [lindex $used $gap 0]}]
      if {$limit_x0 ne ""} {
        set gap0 [expr {max($gap0, $limit_x0)}]
        set gap1 [expr {min($gap1, $limit_x1)}]
      }
      if {$best ne "" && ($gap0 - $x > abs($best - $x) || $x - $gap1 > abs($best - $x))} break
      set low [expr {$row_x0 + (($gap0 - $row_x0 + $site - 1) / $site) * $site}]
      set high [expr {$row_x0 + (($gap1 - $width - $row_x0) / $site) * $site}]
      if {$high < $low} continue
      set candidate [expr {min(max($row_x0 + (($x - $row_x0) / $site) * $site, $low), $high)}]
      if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
        set best $candidate
      }
    }
  }
  return $best
}

# Take a span in one row
proc take_site {y x0 x1} {
  global spans starts
  set used [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]
  set used [lsort -integer -index 0 [concat $used [list [list $x0 $x1]]]]
  dict set spans $y $used
  dict set starts $y [lmap span $used {lindex $span 0}]
}

set search_rows 40
set placed 0
set distances {}
foreach inst [$block getInsts] {
  if {![is_changed $inst]} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  # Keep a resized member of a unit region inside its region
  set boxes {}
  if {[$inst getGroup] ne "NULL"} {
    foreach region [$block getRegions] {
      if {[lsearch -exact [lmap group [$region getGroups] {$group getName}] [[$inst getGroup] getName]] < 0} continue
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set nearest [expr {$row_y0 + max(0, min([llength $row_ys] - 1, ($y - $row_y0) / $row_height)) * $row_height}]
  set best ""
  for {set step 0} {$step <= $search_rows} {incr step} {
    set dy [expr {$step * $row_height}]
    if {$best ne "" && $dy >= [lindex $best 0]} break
    foreach row_y [lsort -unique [list [expr {$nearest - $dy}] [expr {$nearest + $dy}]]] {
      if {![dict exists $rows $row_y]} continue
      set candidates {}
      if {[llength $boxes] == 0} {
        lappend candidates [free_site $row_y $x $width]
      }
      foreach box $boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$row_y >= $box_y0 && $row_y + $height <= $box_y1} {
          lappend candidates [free_site $row_y $x $width $box_x0 $box_x1]
        }
      }
      foreach free $candidates {
        if {$free eq ""} continue
        set cost [expr {abs($free - $x) + abs($row_y - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $free $row_y]
        }
      }
    }
  }
  if {$best eq ""} {
    error "Route repair: no free site within $search_rows rows of [$inst getName]"
  }
  lassign $best cost free_x row_y
  $inst setOrient [lindex [dict get $row_ends $row_y] 3]
  $inst setLocation $free_x $row_y
  $inst setPlacementStatus PLACED
  take_site $row_y $free_x [expr {$free_x + $width}]
  lappend distances [expr {double($cost) / $dbu}]
  incr placed
}
if {$placed > 0} {
  puts [format "Route repair: placed %d cells, mean distance %.2f um, largest %.2f um" $placed \
    [expr {[tcl::mathop::+ {*}$distances] / $placed}] [tcl::mathfunc::max {*}$distances]]
}
set_flow_dont_use
check_placement -verbose -report_file_name $report_dir/route_repair_check.rpt

# Time the result on the estimates of the new nets
estimate_parasitics -placement
read_spef -corner ss $build_dir/6_route.spef
read_spef -corner ff $build_dir/6_route.spef
report_stage route_repair_placed
report_named_paths route_repair_placed

# Route the changed nets: every net of a new or resized cell. A driver net
# that lost a load to a new cell is among them, and its old wire is
# destroyed too.
set changed {}
foreach inst [$block getInsts] {
  if {![is_changed $inst]} continue
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# Add the nets whose pins stopped an earlier attempt's router
set stopped_file $build_dir/route_repair_stopped_nets.txt
set stopped {}
if {[file exists $stopped_file]} {
  set stopped [split [string trim [read_file $stopped_file]] "\n"]
}
foreach name $stopped {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route repair: net $name of an earlier router stop is not in the database"
  }
  dict set changed $name $net
}
puts "Route repair: [llength $stopped] nets added from earlier router stops"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "Route repair: [dict size $changed] nets to route"

# Route in detail. The router can stop on a pin without an access point on
# a net that the ECO did not touch (DRT-1231). Name that pin's net for the
# next attempt and exit with code 3, so that the stage's runner starts a new
# session that destroys the net's wire with the changed ones. In run
# route-11 a second call of the router in the same session passed the pin
# but stayed at 6,999 violations through all its passes.
proc route_changed {report} {
  global route_iterations report_dir block stopped stopped_file
  set log $report_dir/route_repair_detail.log
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report -droute_end_iter $route_iterations -save_guide_updates -verbose 1} message]
  utl::teeFileEnd
  if {!$failed} {
    return
  }
  set errors {}
  set nets {}
  foreach line [split [read_file $log] "\n"] {
    if {[string match {*ERROR*} $line]} {
      lappend errors [string trim $line]
    }
    if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line match pin]} {
      set term [$block findITerm $pin]
      if {$term ne "NULL" && [$term getNet] ne "NULL"} {
        lappend nets [[$term getNet] getName]
      }
    }
  }
  set new {}
  foreach name [lsort -unique $nets] {
    if {$name ni $stopped} {
      lappend new $name
    }
  }
  if {[llength $new] > 0} {
    set channel [open $stopped_file a]
    puts $channel [join $new "\n"]
    close $channel
    puts "Route repair: router stopped on [join $new {, }], named for the next attempt"
    exit 3
  }
  error "detailed route stopped: $message [join $errors {; }]"
}
route_changed $report_dir/route_repair_drc.rpt
set violations [detailed_route_num_drvs]

# Reroute only at violations on the nets that the ECO changed. Each round
# routes the whole die again, about 23 minutes on ten threads, and the
# detailed route stage has already spent its rounds on its own violations.
for {set round 1} {$violations > 0 && $round <= $reroute_rounds} {incr round} {
  set nets {}
  foreach net [violation_nets $report_dir/route_repair_drc.rpt] {
    if {[dict exists $changed [$net getName]]} {
      lappend nets $net
    }
  }
  puts "Reroute round $round: $violations violations, [llength $nets] nets changed by the ECO"
  if {[llength $nets] == 0} {
    break
  }
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  route_changed $report_dir/route_repair_drc.rpt
  set violations [detailed_route_num_drvs]
}
set channel [open $report_dir/route_repair_summary.txt w]
puts $channel "transition_cells $transition_cells"
puts $channel "pins [llength $pins]"
puts $channel "ports [llength $ports]"
puts $channel "mended $mended"
puts $channel "cells $added_total"
puts $channel "branch_cells $branch_total"
puts $channel "branch_search_failures $search_failures"
puts $channel "refused $refused"
puts $channel "nets_routed [dict size $changed]"
puts $channel "stopped_nets [llength $stopped]"
puts $channel "drc $violations"
close $channel
puts "Route repair violations: $violations"

global_connect
write_db $build_dir/6_repair.odb
