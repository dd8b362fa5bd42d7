# Scan chains stitched by location

set block [ord::get_db_block]

# Collect the scan flops with their centres and clock nets
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [[[$inst findITerm CLK] getNet] getName]]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "no scan flops to stitch"
}

# Walk flops in columns, up the first and down the next
proc column_walk {flops columns} {
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set column_flops [lrange $flops [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    if {$column % 2 == 0} {
      lappend order {*}[lsort -integer -increasing -index 2 $column_flops]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 $column_flops]
    }
  }
  return $order
}

# Cut the flops into west-to-east strips of equal count, one strip a chain.
# Within a strip, the flops of one clock gate follow each other, so that
# neighbours in a chain share a branch of the tree and the shift paths need
# few hold buffers. Each group is walked up and down, so that a chain starts
# and ends at the south edge, where its ports are.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chain_count}]
  set last [expr {($chain + 1) * $flop_count / $scan_chain_count - 1}]
  set groups {}
  foreach flop [lrange $flops $first $last] {
    dict lappend groups [lindex $flop 3] $flop
  }
  set order {}
  foreach clock_net [lsort [dict keys $groups]] {
    set group [dict get $groups $clock_net]
    set columns [expr {[llength $group] >= 4 * $scan_strip_columns ? $scan_strip_columns : 2}]
    lappend order {*}[column_walk $group $columns]
  }
  lappend chains [lmap flop $order {lindex $flop 0}]
}

# Find the net of a port, creating it if the port has none
proc port_net {block name} {
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# Stitch each chain: the port into the first flop, each flop's QN into the
# next flop's SI, and the last QN to the output buffer that synthesis left
# on its tie cell. SDFH has only QN, so every stage inverts.
set report [open $report_dir/scan_chains.txt w]
puts $report "# One chain a line: scan-in port, flops in shift order, scan-out port."
puts $report "# Flops are named as in the netlist, without the escape of Verilog identifiers."
puts $report "# Each flop's QN drives the next SI, so the data inverts at every flop."
set tie_nets {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in "$scan_in_port\[$chain\]"
  set scan_out "$scan_out_port\[$chain\]"
  set previous [port_net $block $scan_in]
  foreach flop [lindex $chains $chain] {
    set shift_in [$flop findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $previous
    }
  }

  set out_net [port_net $block $scan_out]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "$scan_out is not driven by a buffer"
  }
  set buffer_input [$driver findITerm A]
  lappend tie_nets [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous

  set names [lmap flop [lindex $chains $chain] {string map {\\ {}} [$flop getName]}]
  puts $report "$scan_in [join $names { }] $scan_out"
  puts "Chain $chain: [llength $names] flops from $scan_in to $scan_out"
}
close $report

# Remove the tie cells that drove the scan outputs and now drive nothing
foreach net [lsort -unique $tie_nets] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend ties [$iterm getInst]
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      puts "Removed tie cell [$tie getName]"
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}
