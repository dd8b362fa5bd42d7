# Cluster clock balance on the extracted wires

# The taps of clk leave the clock stage within about 30 ps of each other,
# and spread over about 85 ps once their wires are routed. Cells cannot be
# added to a routed tree without a new route, which moves the taps again,
# so each tap is moved toward the registers' mean by the threshold voltage
# of its own clock cells alone. A Vt twin has the same footprint and pins,
# so the swaps need no placement or routing change. RVT slows a stage by
# about a quarter at SS, and SLVT speeds it by about a sixth.
set balance_rounds 3
set balance_tolerance 4.0
set balance_ratio {R 0.27 SL -0.16}
set balance_report $report_dir/clock_balance.rpt
set balance_swaps {}

# Weigh TNS as well as worst slack, at the flow's period and at the
# speed-grade ECO's, because the clock tree is frozen for the ECO. A round
# may lose this share of TNS before it counts as worse.
set balance_tns_tolerance 0.01
set balance_eco_period 952

# Judge the column taps' swaps on their own when a round is undone. They
# carry the link's two stages at opposite ends, and the link takes no ECO
# change.
set balance_column_taps {controller memif}

# Count the port registers further than this share of the period from the
# mean, the sign-off's limit
set balance_port_share 0.05

# Find the registers on each port group's paths, with the groups of the
# constraints. Scan enable and test mode are left out, since they reach
# every scan flop.
set balance_port_registers {}
set scan_inputs [get_ports [concat {cluster_id[*]} $clk_scan_inputs]]
foreach {group inputs outputs} [list mesh $mesh_inputs $mesh_outputs memory $memory_inputs $memory_outputs \
    link $link_inputs $link_outputs other $scan_inputs $other_outputs] {
  # Call the timer's search directly, since this OpenROAD has no
  # all_fanout or all_fanin. The flags are flat, ends only, no level limit,
  # and neither disabled arcs nor constants crossed.
  set names {}
  foreach inst [concat [sta::find_fanout_insts [sta::get_port_pins_error inputs $inputs] 1 1 0 0 0 0] \
      [sta::find_fanin_insts [sta::get_port_pins_error outputs $outputs] 1 1 0 0 0 0]] {
    dict set names [get_full_name $inst] 1
  }
  dict set balance_port_registers $group [dict keys $names]
}

# Return the registers' mean latency, each tap's mean latency without the
# ways' clock pins, and each port group's worst offset from the mean with
# its count over the limit, at both corners, in ps
proc balance_arrivals {} {
  global balance_port_registers balance_port_share
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set by_name {}
  set found {}
  dict for {pin corners} $latencies {
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    dict for {corner time} $corners {
      dict set by_name [get_full_name [$pin instance]] $corner [expr {1e12 * $time}]
      dict lappend found [list all $corner] [expr {1e12 * $time}]
      if {$tap ne ""} {
        dict lappend found [list $tap $corner] [expr {1e12 * $time}]
      }
    }
  }
  set arrivals {}
  dict for {key values} $found {
    lassign $key tap corner
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$tap eq "all"} {
      dict set arrivals mean $corner $mean
    } else {
      dict set arrivals taps $tap $corner $mean
    }
  }

  # Measure each port group against the mean
  set limit [expr {$balance_port_share * $::CLK_PERIOD}]
  dict for {group names} $balance_port_registers {
    foreach corner [dict keys [dict get $arrivals mean]] {
      set mean [dict get $arrivals mean $corner]
      set worst 0.0
      set over 0
      set count 0
      foreach name $names {
        if {![dict exists $by_name $name]} continue
        set offset [expr {[dict get $by_name $name $corner] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
        }
        if {abs($offset) > $limit} {
          incr over
        }
        incr count
      }
      dict set arrivals ports $group $corner [list $worst $over $count]
    }
  }
  return $arrivals
}

# Time the design in each mode and period that the guard weighs, and
# return the figures with the clock arrivals. Every mode reads the
# constraints again, so that the port delays count from the mean as the
# swaps left it.
proc balance_measure {} {
  global sdc_file balance_eco_period scan_enable_port
  set figures [balance_arrivals]
  set mode $::MODE
  set period $::CLK_PERIOD

  # Time hold in shift with the scan enable free. The functional mode's
  # exceptions stay, but they drop setup only or keep hold at the launch
  # edge, so shift's hold is timed as in a session of its own.
  set ::MODE shift
  read_checked_sdc $sdc_file
  unset_case_analysis [get_ports $scan_enable_port]
  dict set figures shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

  # Time setup and the link at the ECO's period
  set ::MODE $mode
  set ::CLK_PERIOD $balance_eco_period
  read_checked_sdc $sdc_file
  read_checked_sdc flow/eco/cluster_eco.sdc
  dict set figures eco_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set figures eco_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  foreach {name from to} {
    link_eastbound u_link/eb_stage_west* u_link/eb_out*
    link_westbound u_link/wb_stage_east* u_link/wb_out*
  } {
    set starts [get_cells -quiet $from]
    set ends [get_cells -quiet $to]
    if {[llength $starts] == 0 || [llength $ends] == 0} {
      error "clock balance: no $name registers"
    }
    set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      error "clock balance: no $name path to time"
    }
    dict set figures $name [sta::time_sta_ui [[lindex $paths 0] slack]]
  }
  dict set figures link [expr {min([dict get $figures link_eastbound], [dict get $figures link_westbound])}]

  # Time the flow's mode and period last, which it keeps
  set ::CLK_PERIOD $period
  read_checked_sdc $sdc_file
  dict set figures setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set figures tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  dict set figures hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return $figures
}

# Return what a round cost against the figures before it, beyond the
# tolerances. Hold may fall to the tolerance below zero.
proc balance_costs {before after} {
  global balance_tolerance balance_tns_tolerance
  set costs {}
  foreach key {setup eco_setup link} {
    if {[dict get $after $key] < [dict get $before $key] - $balance_tolerance} {
      lappend costs $key
    }
  }
  foreach key {hold shift_hold} {
    if {[dict get $after $key] < min(0.0, [dict get $before $key]) - $balance_tolerance} {
      lappend costs $key
    }
  }
  foreach key {tns eco_tns} {
    if {[dict get $after $key] < [dict get $before $key] - $balance_tns_tolerance * abs([dict get $before $key])} {
      lappend costs $key
    }
  }
  return $costs
}

# Write a set of figures to the log and the report
proc balance_print {label figures} {
  global balance_channel balance_eco_period
  set lines {}
  lappend lines [format "%s: setup %.1f ps, TNS %.1f ps, hold %.1f ps at %d ps" $label \
    [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] $::CLK_PERIOD]
  lappend lines [format "%s: setup %.1f ps, TNS %.1f ps, link eastbound %.1f ps and westbound %.1f ps at %d ps" $label \
    [dict get $figures eco_setup] [dict get $figures eco_tns] [dict get $figures link_eastbound] \
    [dict get $figures link_westbound] $balance_eco_period]
  lappend lines [format "%s: hold %.1f ps in shift" $label [dict get $figures shift_hold]]
  lappend lines [format "%s: register mean %.1f ps at ss and %.1f ps at ff" $label \
    [dict get $figures mean ss] [dict get $figures mean ff]]
  dict for {tap corners} [dict get $figures taps] {
    lappend lines [format "%s: tap %-10s %7.1f ps, %+6.1f ps from the mean at ss, %+6.1f ps at ff" $label $tap \
      [dict get $corners ss] [expr {[dict get $corners ss] - [dict get $figures mean ss]}] \
      [expr {[dict get $corners ff] - [dict get $figures mean ff]}]]
  }
  lappend lines [format "%s: column taps, controller against memif, %+6.1f ps at ss and %+6.1f ps at ff" $label \
    [expr {[dict get $figures taps controller ss] - [dict get $figures taps memif ss]}] \
    [expr {[dict get $figures taps controller ff] - [dict get $figures taps memif ff]}]]
  dict for {group corners} [dict get $figures ports] {
    lassign [dict get $corners ss] worst over count
    lassign [dict get $corners ff] worst_fast over_fast
    lappend lines [format "%s: port group %-7s %4d registers, worst %+6.1f ps and %d over at ss, %+6.1f ps and %d over at ff" \
      $label $group $count $worst $over $worst_fast $over_fast]
  }
  foreach line $lines {
    puts $line
    puts $balance_channel $line
  }
  flush $balance_channel
}

# Return a tap's own clock cells, nearest first: its chain of delay cells,
# then its tree one level at a time. The ways' buffers and their delay
# cells stay as they are, since the bank's insertion is set against them.
proc balance_tap_cells {tap} {
  set block [ord::get_db_block]
  set net [[[$block findInst clock_tap_$tap] findITerm Y] getNet]
  set levels {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set next ""
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [regexp "^clock_delay_${tap}\[0-9\]*\$" [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} {
      break
    }
    lappend levels [list $next]
    set net [[$next findITerm Y] getNet]
  }
  set nets [list $net]
  while {[llength $nets] > 0} {
    set level {}
    set following {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match clock_way_* [$inst getName]] || [string match clock_delay_u_* [$inst getName]]} continue
        if {![regexp {^(BUF|INV|ICG)} $master]} continue
        if {![string match ICG* $master]} {
          lappend level $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $following
  }
  return $levels
}

# Return the delay of a cell at SS, from its input to its output, in ps
proc balance_stage_delay {inst} {
  set name [$inst getName]
  set input [lindex [[get_pins $name/A] vertices] 0]
  set output [lindex [[get_pins $name/Y] vertices] 0]
  set before [dict get [::clock_arrival::at_vertex $input rise] clk ss]
  set after [dict get [::clock_arrival::at_vertex $output rise] clk ss]
  return [expr {1e12 * ($after - $before)}]
}

# Swap a tap's cell to another flavour and record it against its original
# master
proc balance_swap {tap inst flavour} {
  global balance_original balance_round_swaps
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $balance_original $name]} {
    dict set balance_original $name $master
  }
  dict lappend balance_round_swaps $tap [list $name $master]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour" twin
  replace_cell [get_cells $name] $twin
}

# Undo the last round's swaps of the given taps, and return their count
proc balance_undo {taps} {
  global balance_round_swaps
  set count 0
  foreach tap $taps {
    if {![dict exists $balance_round_swaps $tap]} continue
    foreach item [lreverse [dict get $balance_round_swaps $tap]] {
      lassign $item name master
      replace_cell [get_cells $name] $master
      incr count
    }
    dict unset balance_round_swaps $tap
  }
  return $count
}

# Return a cell's flavour
proc balance_flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] match flavour
  return $flavour
}

set balance_original {}
set balance_channel [open $balance_report w]
puts $balance_channel "# Clock taps of clk balanced by the Vt of their own cells, latencies in ps"
set before [balance_measure]
balance_print "Balance round 0, before the swaps" $before
set balance_fixed {}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set target [dict get $before mean ss]

  # Swap whole levels of each tap's cells, nearest first, while the
  # estimated change stays within the tap's distance from the mean
  set balance_round_swaps {}
  dict for {tap corners} [dict get $before taps] {
    if {$tap in $balance_fixed} continue
    set need [expr {$target - [dict get $corners ss]}]
    if {abs($need) < $balance_tolerance} continue
    set moved 0.0
    set swapped 0
    foreach level [balance_tap_cells $tap] {
      set remaining [expr {$need - $moved}]
      if {abs($remaining) < $balance_tolerance} break
      # Slow a cell by RVT, or take a cell back from RVT before speeding it
      set changes {}
      set change 0.0
      foreach inst $level {
        set flavour [balance_flavour $inst]
        set delay [balance_stage_delay $inst]
        if {$need > 0 && $flavour eq "SL"} {
          lappend changes [list $inst L]
          set change [expr {$change + $delay * 0.19}]
        } elseif {$need > 0 && $flavour eq "L"} {
          lappend changes [list $inst R]
          set change [expr {$change + $delay * [dict get $balance_ratio R]}]
        } elseif {$need < 0 && $flavour eq "R"} {
          lappend changes [list $inst L]
          set change [expr {$change - $delay * 0.21}]
        } elseif {$need < 0 && $flavour eq "L"} {
          lappend changes [list $inst SL]
          set change [expr {$change + $delay * [dict get $balance_ratio SL]}]
        }
      }
      if {[llength $changes] == 0} continue
      set change [expr {$change / [llength $level]}]
      if {abs($change) > abs($remaining) + $balance_tolerance} continue
      foreach item $changes {
        balance_swap $tap {*}$item
        incr swapped
      }
      set moved [expr {$moved + $change}]
    }
    set line [format "Balance round %d: tap %-10s %3d cells swapped, %+6.1f ps estimated" $round $tap $swapped $moved]
    puts $line
    puts $balance_channel $line
  }
  if {[dict size $balance_round_swaps] == 0} break
  set after [balance_measure]
  balance_print "Balance round $round, after its swaps" $after
  set costs [balance_costs $before $after]
  if {[llength $costs] == 0} {
    set before $after
    continue
  }

  # Undo the level taps' swaps of a round that costs any figure, and keep
  # those taps as they are from then on. A tap that arrives late is useful
  # skew for the paths that end under it, and in run route-6 the first
  # round took the worst path, into level 3, from -223.6 to -259.5 ps.
  set levels {}
  foreach tap [dict keys $balance_round_swaps] {
    if {$tap ni $balance_column_taps} {
      lappend levels $tap
    }
  }
  set count [balance_undo $levels]
  lappend balance_fixed {*}$levels
  set line [format "Balance round %d: costs %s, so its %d swaps of the level taps are undone" $round [join $costs {, }] $count]
  puts $line
  puts $balance_channel $line

  # Judge the column taps' swaps on their own, and undo them too where
  # they cost any figure
  if {$count > 0 && [dict size $balance_round_swaps] > 0} {
    set after [balance_measure]
    balance_print "Balance round $round, with the column taps' swaps alone" $after
    set costs [balance_costs $before $after]
    if {[llength $costs] == 0} {
      set before $after
      continue
    }
  }
  if {[dict size $balance_round_swaps] > 0} {
    set count [balance_undo $balance_column_taps]
    lappend balance_fixed {*}$balance_column_taps
    set line [format "Balance round %d: the column taps alone cost %s, so their %d swaps are undone" $round [join $costs {, }] $count]
    puts $line
    puts $balance_channel $line
  }

  # Check that the undo leaves the figures of the round before, with the
  # port delays counted from the mean again
  read_checked_sdc $sdc_file
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set line [format "Balance round %d: setup %.1f ps and hold %.1f ps after the undo, against %.1f ps and %.1f ps before the round" \
    $round $setup $hold [dict get $before setup] [dict get $before hold]]
  puts $line
  puts $balance_channel $line
  if {abs($setup - [dict get $before setup]) > 0.05 || abs($hold - [dict get $before hold]) > 0.05} {
    error "clock balance: the undo of round $round does not restore its timing"
  }
}
balance_print "Balance result" $before

# List each swapped cell once, with its master before and after
dict for {name original} $balance_original {
  set master [get_property [get_cells $name] ref_name]
  if {$master ne $original} {
    lappend balance_swaps "$name $original $master"
  }
}
puts $balance_channel "# [llength $balance_swaps] cells swapped"
close $balance_channel
puts "Clock balance: [llength $balance_swaps] clock cells swapped"
