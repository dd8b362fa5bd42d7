# Scratch rebuild of the cluster grid on the routed database

read_db $::env(GRID_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(GRID_OUT)

# Take the flow's settings, then the study's changes to them
source flow/cluster/setup.tcl
if {[info exists ::env(GRID_SET)]} {
  foreach {name value} $::env(GRID_SET) {
    puts "regrid: set $name $value"
    set $name $value
  }
}

# Find the floorplan's rows and spine from the ways
set bank [[ord::get_db] findMaster $bank_master]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_y [expr {double([$box yMin]) / $dbu}]
  } else {
    set core_y0 [expr {double([$box yMin]) / $dbu}]
  }
}
set spine_low [expr {$core_y0 + $bank_height}]
set spine_high $north_y
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set core_y1 [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# Remove the M5 obstructions that the flow puts over the ways after the grid
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M5"} continue
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $bank} continue
    set way [$inst getBBox]
    if {[$box xMin] >= [$way xMin] && [$box xMax] <= [$way xMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "regrid: $removed M5 obstructions over the ways removed"

pdngen -ripup

# Build the grid with the flow's own rows and commands, or with given rows
source flow/cluster/power_rows.tcl
if {[info exists ::env(GRID_ROWS)]} {
  set power_row_centres $::env(GRID_ROWS)
}
puts "regrid: M8 rows at [lmap centre $power_row_centres {format %.2f $centre}]"
source flow/cluster/power.tcl

# Measure the M6 pads of the stacks over each bank row from the grid itself
set pads {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [$wire getBlockVia]
      if {$via eq "NULL"} continue
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lassign [$wire getViaXY] x y
        lappend pads [list [expr {double($y + [$box yMin]) / $dbu}] [expr {double($y + [$box yMax]) / $dbu}]]
      }
    }
  }
}
set bands {}
foreach pad [lsort -real -index 0 $pads] {
  lassign $pad low high
  if {[llength $bands] > 0 && $low <= [lindex $bands end 1]} {
    lset bands end 1 [expr {max($high, [lindex $bands end 1])}]
  } else {
    lappend bands [list $low $high]
  }
}
puts "regrid: M6 pads of the stacks in [llength $bands] bands, [lmap band $bands {format %.3f-%.3f {*}$band}]"

# Count the link's free M6 tracks in each bank row, with 0.25 um around the
# measured pads and with the bands that pins.tcl keeps clear
proc free_tracks {low high step blocked} {
  set offset 0.016
  set pitch 0.064
  set count 0
  set index [expr {int(ceil(($low - $offset) / $pitch))}]
  while {[set coordinate [expr {$offset + $index * $pitch}]] <= $high} {
    set free 1
    foreach interval $blocked {
      if {$coordinate > [lindex $interval 0] && $coordinate < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    incr count $free
    incr index $step
  }
  return $count
}
set pad_blocked [lmap band $bands {list [expr {[lindex $band 0] - 0.25}] [expr {[lindex $band 1] + 0.25}]}]
foreach {name low high} [list north $north_y [expr {$core_y1 - 0.5}] south [expr {$core_y0 + 0.5}] $spine_low] {
  puts [format "regrid: %s bank row, %d M6 tracks at step %d, %d free beside the measured pads, %d free beside the pins' bands" $name \
    [free_tracks $low $high $link_track_step {}] $link_track_step \
    [free_tracks $low $high $link_track_step $pad_blocked] [free_tracks $low $high $link_track_step $power_rows]]
}

write_db $report_dir/grid.odb
puts "regrid: done"
