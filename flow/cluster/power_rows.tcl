# Cluster rows of power via stacks

# Place the rows over each bank row at equal steps, with half a step at each
# end, and over the spine the same way
set power_row_centres {}
foreach {low high count} [list $core_y0 $spine_low $bank_power_rows $spine_low $spine_high $spine_power_rows \
  $north_y [expr {$north_y + $bank_height}] $bank_power_rows] {
  set step [expr {($high - $low) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend power_row_centres [expr {$low + ($index + 0.5) * $step}]
  }
}

# Keep the pins off the stacks' M6 pads, one band on each M8 strap's centre
set m8_row_height [expr {2 * $m8_pairs * $m8_strap_width + (2 * $m8_pairs - 1) * $m8_strap_spacing}]
set power_rows {}
foreach centre $power_row_centres {
  for {set strap 0} {$strap < 2 * $m8_pairs} {incr strap} {
    set strap_y [expr {$centre - $m8_row_height / 2 + $m8_strap_width / 2 + $strap * ($m8_strap_width + $m8_strap_spacing)}]
    lappend power_rows [list [expr {$strap_y - $stack_pad_height / 2 - $stack_clearance}] \
      [expr {$strap_y + $stack_pad_height / 2 + $stack_clearance}]]
  }
}
