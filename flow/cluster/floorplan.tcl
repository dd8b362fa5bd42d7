# Cluster floorplan stage: die, ways, rows, taps, regions, pins and power grid

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

# Read the kit, the ways' views and the netlist
read_libraries
read_lef $bank_lef
foreach corner {ss ff} {
  read_liberty -corner $corner [dict get $bank_libs $corner]
}
read_verilog $build_dir/1_synth.v
link_design $design
read_checked_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# Find the ways by their master and names
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  if {![regexp {^u_way(\d)$} [$inst getName] match way]} {
    error "$bank_master instance [$inst getName] is not a way"
  }
  dict set ways $way $inst
}
if {[lsort -integer [dict keys $ways]] ne {0 1 2 3 4 5 6 7}} {
  error "expected ways u_way0 to u_way7, found [dict keys $ways]"
}
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]

# Size the die. The row of columns, banks and channels sets the width, and
# the outline's ratio of 3 sets the height, of which the spine takes what the
# two bank rows leave. Bank corners sit on the sites and on the M5 tracks, so
# that every bank pin lies on a cluster track.
set bank_grid 0.432
set core_x0 $core_margin
set core_y0 $core_margin
set banks_x [snap_up $controller_width $bank_grid]
set bank_pitch [snap_down [expr {$bank_width + $channel_width}] $bank_grid]
set row_end [expr {$banks_x + 3 * $bank_pitch + $bank_width}]
set die_width [snap_up [expr {$row_end + $memif_width}] $site_width]
set core_height [snap_up [expr {$die_width / 3 - 2 * $core_margin}] $row_height]
set spine_height [expr {$core_height - 2 * $bank_height}]
if {$spine_height < $spine_min_height} {
  error [format "a spine of %.1f um is below %.1f um: widen the columns" $spine_height $spine_min_height]
}
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Place the ways, levels west to east. The north row holds the even ways and
# the south row the odd ways, mirrored about the x axis so that the pins of
# every bank face the spine.
set north_y [expr {$core_y0 + [snap_down [expr {$core_height - $bank_height}] $row_height]}]
set spine_low [expr {$core_y0 + $bank_height}]
set spine_high $north_y
foreach level {0 1 2 3} {
  set x [expr {$banks_x + $level * $bank_pitch}]
  set north [dict get $ways [expr {2 * $level}]]
  set south [dict get $ways [expr {2 * $level + 1}]]
  place_macro -macro_name [$north getName] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [$south getName] -location [list $x $core_y0] -orientation MX
  $north setPlacementStatus FIRM
  $south setPlacementStatus FIRM
}
puts [format "Die %.3f x %.3f um, banks %.3f x %.3f um, channels %.3f um, spine %.3f um, columns %.3f and %.3f um" \
  $die_width $die_height $bank_width $bank_height [expr {$bank_pitch - $bank_width}] \
  [expr {$spine_high - $spine_low}] $banks_x [expr {$die_width - $row_end}]]

# Block M2 to M5 in the die margins beyond each way, where the way's
# obstruction ends. The global router would otherwise run link spans on M2
# and M4 along the die edge, at four times the resistance of M6. The
# channels stay open for the rails of their end rows.
set tech [ord::get_db_tech]
foreach way [dict values $ways] {
  set box [$way getBBox]
  if {[$way getOrient] eq "R0"} {
    set margin [list [$box yMax] [microns $die_height]]
  } else {
    set margin [list 0 [$box yMin]]
  }
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [lindex $margin 0] [$box xMax] [lindex $margin 1]
  }
}

# Cut the rows under the banks and their halo, and insert taps
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

source flow/cluster/power_rows.tcl
source flow/cluster/pins.tcl
source flow/cluster/power.tcl

# Block M5 over each way beyond the band that its abstract obstructs along
# the pin edge. The global router halves M6 over a macro's own M5
# obstruction, as if M6 wires there needed vias, but not over the top's.
# This follows the power grid, whose via stacks land on the ways' M5 straps.
set m5 [$tech findLayer M5]
set m5_band 0
foreach obstruction [$bank getObstructions] {
  if {[$obstruction getTechLayer] eq $m5} {
    set m5_band [expr {max($m5_band, [$obstruction yMax])}]
  }
}
foreach way [dict values $ways] {
  set box [$way getBBox]
  if {[$way getOrient] eq "R0"} {
    set reserved [list [expr {[$box yMin] + $m5_band}] [$box yMax]]
  } else {
    set reserved [list [$box yMin] [expr {[$box yMax] - $m5_band}]]
  }
  if {[lindex $reserved 0] < [lindex $reserved 1]} {
    odb::dbObstruction_create $block $m5 [$box xMin] [lindex $reserved 0] [$box xMax] [lindex $reserved 1]
  }
}
puts [format "M5 blocked over each way beyond %.3f um from its pin edge" [expr {double($m5_band) / $dbu}]]

source flow/cluster/regions.tcl

check_macros floorplan
check_constraints floorplan
check_supplies floorplan
report_floorplan floorplan
report_regions floorplan
write_db $build_dir/2_floorplan.odb
