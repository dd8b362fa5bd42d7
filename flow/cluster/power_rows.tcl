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

# Keep the link's pins off each row's M8 straps and a clearance around them
set m8_row_height [expr {2 * $m8_pairs * $m8_strap_width + (2 * $m8_pairs - 1) * $m8_strap_spacing}]
set power_rows {}
foreach centre $power_row_centres {
  lappend power_rows [list [expr {$centre - $m8_row_height / 2 - $stack_clearance}] \
    [expr {$centre + $m8_row_height / 2 + $stack_clearance}]]
}
