# Cluster flow procedures

# Read the kit, the ways' timing views at both corners, and a stage database
proc read_cluster_design {database} {
  global bank_libs
  read_libraries
  foreach corner {ss ff} {
    read_liberty -corner $corner [dict get $bank_libs $corner]
  }
  read_db $database
}

# Return whether a flop is a stage of a way's scan chain: its data input
# comes straight from a scan_in port or from a way's scan_out pin
proc is_scan_port_stage {inst} {
  global scan_in_port scan_out_port
  set data [$inst findITerm D]
  if {$data eq "NULL" || [set net [$data getNet]] eq "NULL"} {
    return 0
  }
  foreach port [$net getBTerms] {
    if {[string match "$scan_in_port\\\[*" [$port getName]]} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock] &&
      [string match "$scan_out_port\\\[*" [[$driver getMTerm] getName]]} {
    return 1
  }
  return 0
}

# Move the cells that repair put over a bank to the spine's edge at the same
# x, or link cells into the nearer channel, and give each new cell the unit
# region that holds it, or else the nearest one unless it stands in a
# channel. Cells in channels stay free. The legalizer would otherwise search
# far around each bank, and a free cell could not enter the rows of a
# region. Only the link runs west to east over the rows, and a spine net's
# repeater in a channel sends the net up the channel and back.
proc settle_new_cells {bank_halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($bank_halo * $dbu) + 1}]
  set core [$block getCoreArea]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set spine_side [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
      lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $spine_side]
    }
  }
  set channels {}
  foreach bank $banks {
    foreach other $banks {
      if {[lindex $other 0] > [lindex $bank 2] && [lindex $other 1] == [lindex $bank 1] &&
          [lindex $other 0] - [lindex $bank 2] < 20 * $dbu} {
        lappend channels [list [lindex $bank 2] [lindex $bank 1] [lindex $other 0] [lindex $bank 3]]
      }
    }
  }
  set region_boxes {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCoreAutoPlaceable] || [$inst isFixed]} continue
    lassign [$inst getLocation] x y
    foreach bank $banks {
      lassign $bank x0 y0 x1 y1 spine_side
      if {$x + [$master getWidth] <= $x0 - $halo || $x >= $x1 + $halo || $y + [$master getHeight] <= $y0 - $halo || $y >= $y1 + $halo} continue
      set link [string match u_link/* [$inst getName]]
      if {!$link && $spine_side eq "north"} {
        set best [list $x [expr {$y1 + $halo}]]
      } elseif {!$link && $spine_side eq "south"} {
        set best [list $x [expr {$y0 - $halo - [$master getHeight]}]]
      } elseif {$x - $x0 < $x1 - $x} {
        set best [list [expr {$x0 - $halo - [$master getWidth]}] $y]
      } else {
        set best [list [expr {$x1 + $halo}] $y]
      }
      $inst setLocation {*}$best
      lassign $best x y
      incr moved
      break
    }
    if {[$inst getGroup] ne "NULL"} continue
    set in_channel 0
    foreach channel $channels {
      lassign $channel x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set in_channel 1
        break
      }
    }
    if {$in_channel} continue
    set nearest ""
    foreach box $region_boxes {
      lassign $box x0 y0 x1 y1 group
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $group]
      }
    }
    [lindex $nearest 1] addInst $inst
    incr joined
  }
  puts "Moved $moved cells off the banks, joined $joined new cells to their regions"
}

# Write each region's area, its group's cell area and the cells outside it
proc report_regions {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $report_dir/${stage}_regions.rpt w]
  foreach region [$block getRegions] {
    set area 0.0
    set boxes {}
    foreach box [$region getBoundaries] {
      set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set cells 0
    set outside 0
    set cell_area 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr cells
        if {![$inst isPlaced]} continue
        lassign [$inst getLocation] x y
        set inside 0
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          incr outside
        }
      }
    }
    set line [format "%-10s region %-13s %9.1f um2  cells %6d  cell area %8.1f um2  utilization %5.1f%%  outside %d" \
      $stage [$region getName] $area $cells $cell_area [expr {100 * $cell_area / $area}] $outside]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Write the routing demand across the spine in slices of 10 um: usage over
# capacity of the west-east layers within the spine regions' height
proc report_spine_congestion {stage} {
  global report_dir
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block getGCellGrid]
  set spine_x0 {}
  foreach region [$block getRegions] {
    if {![string match spine* [$region getName]]} continue
    foreach part [$region getBoundaries] {
      if {$spine_x0 eq ""} {
        lassign [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]] spine_x0 spine_y0 spine_x1 spine_y1
      }
      set spine_x0 [expr {min($spine_x0, [$part xMin])}]
      set spine_y0 [expr {min($spine_y0, [$part yMin])}]
      set spine_x1 [expr {max($spine_x1, [$part xMax])}]
      set spine_y1 [expr {max($spine_y1, [$part yMax])}]
    }
  }
  set layers {M2 M4 M6}
  set slice [expr {10 * $dbu}]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set rows {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    if {[lindex $grid_y $j] >= $spine_y0 && [lindex $grid_y [expr {$j + 1}]] <= $spine_y1} {
      lappend rows $j
    }
  }

  # Sum each layer's usage and capacity over the rows of each slice
  set sums {}
  set overflow 0.0
  for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
    set x [lindex $grid_x $i]
    if {$x < $spine_x0 || $x >= $spine_x1} continue
    set bin [expr {($x - $spine_x0) / $slice}]
    foreach name $layers {
      set layer [$tech findLayer $name]
      foreach j $rows {
        set usage [$grid getUsage $layer $i $j]
        set capacity [$grid getCapacity $layer $i $j]
        dict set sums $bin $name usage [expr {[dict exists $sums $bin $name usage] ? [dict get $sums $bin $name usage] + $usage : $usage}]
        dict set sums $bin $name capacity [expr {[dict exists $sums $bin $name capacity] ? [dict get $sums $bin $name capacity] + $capacity : $capacity}]
        set overflow [expr {$overflow + max(0.0, $usage - $capacity)}]
      }
    }
  }

  set channel [open $report_dir/${stage}_spine_congestion.rpt w]
  puts $channel "# slice west edge (um), usage/capacity of M2, M4 and M6 across the spine, all three"
  set worst {0 0}
  dict for {bin layer_sums} $sums {
    set west [expr {double($spine_x0 + $bin * $slice) / $dbu}]
    set fields [format %8.1f $west]
    set usage 0.0
    set capacity 0.0
    foreach name $layers {
      set layer_usage [dict get $layer_sums $name usage]
      set layer_capacity [dict get $layer_sums $name capacity]
      append fields [format " %6.0f/%-6.0f" $layer_usage $layer_capacity]
      set usage [expr {$usage + $layer_usage}]
      set capacity [expr {$capacity + $layer_capacity}]
    }
    set ratio [expr {$capacity > 0 ? $usage / $capacity : 0.0}]
    append fields [format " %6.0f/%-6.0f %5.1f%%" $usage $capacity [expr {100 * $ratio}]]
    puts $channel $fields
    if {$ratio > [lindex $worst 1]} {
      set worst [list $west $ratio]
    }
  }
  close $channel
  set line [format "%-10s spine: fullest 10 um slice at x %.1f um uses %.1f%% of its M2, M4 and M6 capacity; overflow in the spine %.0f" \
    $stage [lindex $worst 0] [expr {100 * [lindex $worst 1]}] $overflow]
  puts $line
  set channel [open $report_dir/${stage}_spine_summary.txt w]
  puts $channel $line
  close $channel
}

# Write the worst paths of the loops and long paths that the plan names
proc report_named_paths {stage} {
  global report_dir
  set path $report_dir/${stage}_paths.rpt
  set channel [open $path w]
  close $channel
  set summary {}
  foreach {name from to} {
    issue_loop        {u_controller/u_tracker.*}                     {u_controller/u_tracker.*}
    status_near       {u_way0/sts_* u_way1/sts_* u_way2/sts_* u_way3/sts_*} {u_controller/g_status*}
    status_far        {u_spine/ctrl_way_status*}                     {u_controller/g_status*}
    status_grant      {u_controller/g_status*}                       {u_controller/u_scheduler.*}
    west_chain_far    {u_way4 u_way5 u_way6 u_way7 u_memif/*}        {u_spine/west_stage*}
    west_chain_near   {u_spine/west_stage*}                          {u_controller/* u_way0 u_way1 u_way2 u_way3}
    east_chain_near   {u_controller/* u_way0 u_way1 u_way2 u_way3}   {u_spine/east_stage*}
    east_chain_far    {u_spine/east_stage*}                          {u_way4 u_way5 u_way6 u_way7 u_memif/*}
    link_eastbound    {u_link/eb_stage_west*}                        {u_link/eb_out*}
    link_westbound    {u_link/wb_stage_east*}                        {u_link/wb_out*}
    scan_way_in       {bank_scan_in_stage*}                          {u_way0 u_way1 u_way2 u_way3 u_way4 u_way5 u_way6 u_way7}
    scan_way_out      {u_way0 u_way1 u_way2 u_way3 u_way4 u_way5 u_way6 u_way7} {scan_out*}
    scan_in_ports     {scan_in[*]}                                   {*}
    scan_out_ports    {*}                                            {scan_out[*]}
  } {
    set from_cells [concat [get_cells -quiet $from] [get_pins -quiet $from] [get_ports -quiet $from]]
    set to_cells [concat [get_cells -quiet $to] [get_ports -quiet $to]]
    if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
      lappend summary [format "%-10s %-16s no such cells" $stage $name]
      continue
    }
    # Leave out the wildcard side, which would list every cell
    set ends {}
    if {$from ne "*"} {
      lappend ends -from $from_cells
    }
    if {$to ne "*"} {
      lappend ends -to $to_cells
    }
    set paths [find_timing_paths {*}$ends -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend summary [format "%-10s %-16s unconstrained" $stage $name]
      continue
    }
    set worst [lindex $paths 0]
    lappend summary [format "%-10s %-16s slack %8.1f ps  %s -> %s" $stage $name \
      [sta::time_sta_ui [$worst slack]] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    set channel [open $path a]
    puts $channel "==== $name"
    close $channel
    report_checks {*}$ends -path_delay max -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $path
  }
  set channel [open $report_dir/${stage}_paths_summary.rpt w]
  foreach line $summary {
    puts $line
    puts $channel $line
  }
  close $channel
}

# Return the height of the link input pin behind a first stage's output
# cell, which lies on a link track clear of the power via rows
proc link_pin_y {cell} {
  foreach term [$cell getITerms] {
    if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set stage [[$net getFirstOutput] getInst]
    set port [lindex [[[$stage findITerm D] getNet] getBTerms] 0]
    set box [$port getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  error "link cell [$cell getName] has no stage behind it"
}

# Put one repeater of every link bit in each channel between the levels and
# one just outside the outer way beside its first stage, at the bit's
# height, so that each span of the link crosses one way on M6. The stages
# stand in the edge strips, and repair would otherwise place pairs of
# repeaters wherever a bank ends. Run route-9 had the first repeater beside
# the stage, and its first spans of 268 and 252 um reached 553 ps of
# transition at SS. Run route-10 also put one at the second stage's end,
# which cleared the second stages' D pins but added about 96 ps to each
# link path, so that end is left without one.
proc insert_link_repeaters {cell margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the channel centres from the north row, west to east
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
      lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set edges [lsort -integer -index 0 $edges]
  set channels {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    lappend channels [expr {([lindex $edges $i 1] + [lindex $edges [expr {$i + 1}] 0]) / 2.0 / $dbu}]
  }
  set west_end [expr {[lindex $edges 0 0] / double($dbu) - $margin}]
  set east_end [expr {[lindex $edges end 1] / double($dbu) + $margin}]

  # Chain the repeaters back from the second stage's D pin, nearest first
  set count 0
  foreach {group order far} [list link_eb_east -decreasing $west_end link_wb_west -increasing $east_end] {
    foreach inst [[$block findGroup $group] getInsts] {
      if {![[$inst getMaster] isSequential]} continue
      set load [$inst findITerm D]
      set driver [[$load getNet] getFirstOutput]
      set y [expr {[link_pin_y [$driver getInst]] / double($dbu)}]
      foreach x [concat [lsort -real $order $channels] $far] {
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$load getName]] -location [list $x $y] \
          -buffer_name link_repeater -net_name link_span
        set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      }
      incr count
    }
  }
  puts "Inserted [expr {$count * ([llength $channels] + 1)}] link repeaters for $count bits, [llength $channels] channels"
}

# Return the instances that a net's signal pins belong to, drivers excluded
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }
  return $loads
}

# Return each way's own reset and enable flops as pairs of instance and the
# way pin that they serve, with the buffer or inverter after a flop and the
# gate that feeds its D pin alone. Such a flop drives one rst_n or way_en pin,
# directly or through one cell, and nothing else apart from its own D gate.
proc way_control_cells {} {
  set block [ord::get_db_block]
  set cells {}
  foreach way [$block getInsts] {
    if {![[$way getMaster] isBlock]} continue
    foreach name {rst_n way_en} {
      set pin [$way findITerm $name]
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 0 || [$net getFirstOutput] eq "NULL"} continue
      set flop [[$net getFirstOutput] getInst]
      set group {}
      if {![[$flop getMaster] isSequential]} {
        set inputs [lmap term [$flop getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $inputs] != 1 || [set input_net [[lindex $inputs 0] getNet]] eq "NULL"} continue
        if {[$input_net getFirstOutput] eq "NULL"} continue
        lappend group $flop
        set flop [[$input_net getFirstOutput] getInst]
        if {![[$flop getMaster] isSequential]} continue
      }
      lappend group $flop

      # Take the D pin's gate when it drives that pin alone
      set data_net [[$flop findITerm D] getNet]
      if {$data_net ne "NULL" && [llength [net_loads $data_net]] == 1 && [$data_net getFirstOutput] ne "NULL"} {
        set gate [[$data_net getFirstOutput] getInst]
        if {![[$gate getMaster] isSequential]} {
          lappend group $gate
        }
      }

      # Keep the group only if its outputs reach nothing but this pin and itself
      set alone 1
      foreach inst $group {
        foreach term [$inst getITerms] {
          if {![$term isOutputSignal] || [set out [$term getNet]] eq "NULL"} continue
          if {[llength [$out getBTerms]] != 0} {
            set alone 0
          }
          foreach load [net_loads $out] {
            if {$load ne $way && $load ni $group} {
              set alone 0
            }
          }
        }
      }
      if {!$alone} continue
      foreach inst $group {
        lappend cells [list $inst $pin]
      }
    }
  }
  return $cells
}

# Move each way's own reset and enable flops into the spine beside the pin
# that they drive
proc place_way_control_cells {bank_halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(($bank_halo + 0.54) * $dbu)}]
  set count 0
  foreach pair [way_control_cells] {
    lassign $pair inst pin
    set way [$pin getInst]
    set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    if {[$way getOrient] eq "R0"} {
      set y [expr {[[$way getBBox] yMin] - $gap - [[$inst getMaster] getHeight]}]
    } else {
      set y [expr {[[$way getBBox] yMax] + $gap}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr count
  }
  puts "Placed $count reset and enable cells beside their ways' pins"
}

# Return the masters of physical-only cells, which a netlist leaves out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Return the buffers whose input comes straight from a tie cell
proc tie_driven_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend names [$inst getName]
        }
      }
    }
  }
  return $names
}

# Remove the buffers that a tie cell drives. remove_buffers with no names
# strips every buffer, so an empty list does nothing here.
proc tie_buffers {names} {
  puts "Removing [llength $names] buffers driven by tie cells"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

# Return the tap above a clock pin, through buffers and clock gates
proc tap_of {term} {
  for {set depth 0} {$depth < 60} {incr depth} {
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
