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

# Return each tap's mean register latency at a corner, in ps, without the
# ways' clock pins
proc balance_tap_means {corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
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

# Swap a cell to another flavour and record it against its original master
proc balance_swap {inst flavour} {
  global balance_swaps balance_original balance_round_swaps
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $balance_original $name]} {
    dict set balance_original $name $master
  }
  lappend balance_round_swaps [list $name $master]
  regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$flavour" twin
  replace_cell [get_cells $name] $twin
}

# Return a cell's flavour
proc balance_flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] match flavour
  return $flavour
}

set balance_original {}
set balance_channel [open $balance_report w]
puts $balance_channel "# Clock taps of clk balanced by the Vt of their own cells, register means in ps"
set balance_round_swaps {}
set balance_setup ""
for {set round 0} {$round <= $balance_rounds} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

  # Undo the last round where it cost worst setup or worst hold over both
  # corners in the functional mode by more than the tolerance, and stop. A tap that arrives late is useful
  # skew for the paths that end under it, and in run route-6 the first round
  # took the worst path, into level 3, from -223.6 to -259.5 ps with hold
  # unchanged.
  if {$balance_setup ne "" && ($setup < $balance_setup - $balance_tolerance ||
      $hold < min(0.0, $balance_hold) - $balance_tolerance)} {
    foreach item [lreverse $balance_round_swaps] {
      lassign $item name master
      replace_cell [get_cells $name] $master
    }
    set line [format "Balance round %d: setup %.1f ps and hold %.1f ps against %.1f ps and %.1f ps before the last round, whose %d swaps are undone" \
      $round $setup $hold $balance_setup $balance_hold [llength $balance_round_swaps]]
    puts $line
    puts $balance_channel $line
    set line [format "Balance round %d: setup %.1f ps, hold %.1f ps after the undo" $round \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $line
    puts $balance_channel $line
    break
  }
  set balance_setup $setup
  set balance_hold $hold
  set balance_round_swaps {}
  set means [balance_tap_means ss]
  set target [mean_clock_arrival clk ss]
  set line [format "Balance round %d: register mean %.1f ps at ss, setup %.1f ps, hold %.1f ps" $round $target $setup $hold]
  puts $line
  puts $balance_channel $line
  dict for {tap mean} $means {
    set line [format "Balance round %d: tap %-10s %7.1f ps, %+6.1f ps from the mean" $round $tap $mean [expr {$mean - $target}]]
    puts $line
    puts $balance_channel $line
  }
  flush $balance_channel
  if {$round == $balance_rounds} break

  # Swap whole levels of each tap's cells, nearest first, while the
  # estimated change stays within the tap's distance from the mean
  dict for {tap mean} $means {
    set need [expr {$target - $mean}]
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
        balance_swap {*}$item
        incr swapped
      }
      set moved [expr {$moved + $change}]
    }
    puts $balance_channel [format "Balance round %d: tap %-10s %3d cells swapped, %+6.1f ps estimated" $round $tap $swapped $moved]
  }
}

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
