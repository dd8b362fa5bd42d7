# Bank floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc master_size {name} {
  global dbu
  set master [[ord::get_db] findMaster $name]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find each macro's slot from its wrapper's instance name
set data_macros {}
set check_macros {}
set tag_macros {}
set data_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  if {[regexp $data_macro_pattern $plain match half beat word]} {
    dict set data_macros $beat $word $half $name
    incr data_count
  } elseif {[regexp $check_macro_pattern $plain match half]} {
    dict set check_macros $half $name
  } elseif {[regexp $tag_macro_pattern $plain match half]} {
    dict set tag_macros $half $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name matches no slot pattern"
  }
}
if {$data_count != 8 || [dict size $check_macros] != 2 || [dict size $tag_macros] != 2} {
  error "expected 8 data, 2 check and 2 tag macros"
}

# Order the pairs west to east: the two beats of word[1] = 0, the check and
# tag pair in the middle, then the two beats of word[1] = 1. Every word's
# check byte then travels at most two pairs to its data, and the tag path
# sits at the middle of the edge with the command and status pins.
set pairs [list {0 0} {1 0} check {0 1} {1 1}]

# Size the core: the width holds the five pairs, the height gives the utilization
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram_256x64] check_width check_height
lassign [master_size fakeram7_256x34] tag_width tag_height
set pair_pitch [snap_up [expr {2 * $data_width + $channel_width}] $site_width]
set core_width [expr {[llength $pairs] * $pair_pitch}]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Round the height to the nearest row, not up. A whole row is 61 um2 of
# die, and rounding up put the die of run bank-17 0.1 um2 over its goal.
set core_height [expr {round(($cell_area + $macro_area) / ($core_utilization * $core_width) / $row_height) * $row_height}]
set minimum_height [snap_up [expr {$data_height + 2 * $macro_halo + 10 * $row_height}] $row_height]
if {$core_height < $minimum_height} {
  set core_height $minimum_height
}

lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x $margin_left
set core_y $margin_bottom
set die_width [expr {$core_x + $core_width + $margin_right}]
set die_height [expr {$core_y + $core_height + $margin_top}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $die_width $die_height $cell_area $macro_area]

# Place the pairs flush with the north edge of the core. The west macro of
# each pair is flipped (MY), so that both pin edges face the channel. Macro
# origins lie on the 0.048 um M4 grid, which puts their pins on M4 tracks.
set core_top [expr {$core_y + $core_height}]
set band_top [expr {floor($core_top / 0.048 + 1e-9) * 0.048}]
set channels {}
set pair_x {}
foreach pair $pairs {
  set west [expr {$core_x + [llength $pair_x] * $pair_pitch}]
  set east [expr {$west + $pair_pitch - $data_width}]
  lappend pair_x [list $west [expr {$west + $pair_pitch}]]
  if {$pair eq "check"} {
    # Stack each tag macro under its check macro, pin edges flush at the
    # channel, with a gap between them. Abutted, the router left spacing
    # violations where the check macro's lowest read-data wire passes the
    # tag macro's corner.
    set tag_y [expr {$band_top - $check_height - $stack_gap - $tag_height}]
    place_macro -macro_name [dict get $check_macros 0] -orientation MY \
      -location [list $west [expr {$band_top - $check_height}]]
    place_macro -macro_name [dict get $tag_macros 0] -orientation MY \
      -location [list [expr {$west + $check_width - $tag_width}] $tag_y]
    place_macro -macro_name [dict get $check_macros 1] -orientation R0 \
      -location [list $east [expr {$band_top - $check_height}]]
    place_macro -macro_name [dict get $tag_macros 1] -orientation R0 \
      -location [list $east $tag_y]
  } else {
    lassign $pair beat word
    place_macro -macro_name [dict get $data_macros $beat $word 0] -orientation MY \
      -location [list $west [expr {$band_top - $data_height}]]
    place_macro -macro_name [dict get $data_macros $beat $word 1] -orientation R0 \
      -location [list $east [expr {$band_top - $data_height}]]
  }
  lappend channels [list [expr {$west + $data_width}] $east]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut the rows around the macros, then keep rows in the macro band only at
# the channel mouths. The channels carry the macro pins' wires, and the mouths
# hold the read-data selects and hold buffers. The pockets beside the tag
# macros stay empty too: cells there would reach the channel pins only
# through the macros, which block M2 to M4.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set macro_bottom [expr {$band_top - $data_height}]
set band_floor [expr {$core_y + [snap_up [expr {$macro_bottom - $core_y}] $row_height]}]
set mouth_top [expr {$core_y + [snap_up [expr {$macro_bottom + $channel_mouth - $core_y}] $row_height]}]

foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set row_y [expr {double([$box yMin]) / $dbu}]
  if {$row_y < $macro_bottom - 0.001} continue
  set in_mouth 0
  foreach channel $channels {
    lassign $channel channel_west channel_east
    if {$row_x > $channel_west && $row_x < $channel_east && $row_y < $mouth_top - 0.001} {
      set in_mouth 1
    }
  }
  if {!$in_mouth} {
    odb::dbRow_destroy $row
  }
}

# Give each macro clock pin its own buffer in a short row just below the pin.
# The pin is 25 fF at the far end of an 84 um channel, and a driver at the
# mouth gives it a slew of several hundred ps. The row reaches one M5 strap
# of each supply, so that its rails are fed.
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set core_x_dbu [expr {round($core_x * $dbu)}]
set core_y_dbu [expr {round($core_y * $dbu)}]
set reference_row [lindex [$block getRows] 0]
set reference_index [expr {([[$reference_row getBBox] yMin] - $core_y_dbu) / $row_dbu}]
set reference_orient [$reference_row getOrient]
set flipped_orient [dict get {R0 MX MX R0} $reference_orient]
set tap_sites [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth] / $site_dbu}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set buffer_sites [expr {[$buffer_master getWidth] / $site_dbu}]
set pocket_sites [expr {round(ceil(($strap_pitch + $strap_width) * $dbu / $site_dbu))}]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set pockets {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [[$inst findITerm $macro_clock_pin] getBBox]
  set macro_box [$inst getBBox]
  set row_index [expr {([$pin yMin] - $core_y_dbu) / $row_dbu - 1}]
  set row_y [expr {$core_y_dbu + $row_index * $row_dbu}]
  if {[$pin xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set column [expr {([$macro_box xMax] + $halo_dbu - $core_x_dbu + $site_dbu - 1) / $site_dbu}]
  } else {
    set column [expr {([$macro_box xMin] - $halo_dbu - $core_x_dbu) / $site_dbu - $pocket_sites}]
  }
  set row_x [expr {$core_x_dbu + $column * $site_dbu}]
  set orient [expr {($row_index - $reference_index) % 2 == 0 ? $reference_orient : $flipped_orient}]
  odb::dbRow_create $block clock_row_$index $site $row_x $row_y $orient HORIZONTAL $pocket_sites $site_dbu
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  $buffer setOrient $orient
  if {[$pin xMin] > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {$row_x + $tap_sites * $site_dbu}] $row_y
  } else {
    $buffer setLocation [expr {$row_x + ($pocket_sites - $tap_sites - $buffer_sites) * $site_dbu}] $row_y
  }
  $buffer setPlacementStatus FIRM
  [$buffer findITerm A] connect [[$inst findITerm $macro_clock_pin] getNet]
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  [$inst findITerm $macro_clock_pin] disconnect
  [$inst findITerm $macro_clock_pin] connect $clock_net
  [$buffer findITerm Y] connect $clock_net
  lappend pockets [list $row_x $row_y [expr {$row_x + $pocket_sites * $site_dbu}] [expr {$row_y + $row_dbu}]]
  incr index
}
puts "Placed $index macro clock buffers in rows of their own"

# Insert taps, with the tap cell also as end cap
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block placement over the same areas, for the placer and the resizer. The
# blockages leave out the clock buffers and the taps in their rows, since the
# legalizer counts a fixed cell under a hard blockage as out of its row, and
# cover the rest of those rows, so that no other cell is legalized there.
set holes {}
foreach pocket $pockets {
  lassign $pocket pocket_west pocket_south pocket_east pocket_north
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= $pocket_west && [$box xMax] <= $pocket_east && [$box yMin] == $pocket_south} {
      lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
proc block_region {west south east north} {
  global holes dbu
  foreach pocket $holes {
    lassign [lmap value $pocket {expr {double($value) / $dbu}}] pocket_west pocket_south pocket_east pocket_north
    if {$pocket_west >= $east - 0.001 || $pocket_east <= $west + 0.001 ||
        $pocket_south >= $north - 0.001 || $pocket_north <= $south + 0.001} continue
    block_region $west $south $east $pocket_south
    block_region $west $pocket_north $east $north
    block_region $west $pocket_south $pocket_west $pocket_north
    block_region $pocket_east $pocket_south $east $pocket_north
    return
  }
  if {$east - $west > 0.001 && $north - $south > 0.001} {
    create_blockage -region [list $west $south $east $north]
  }
}
foreach channel $channels pair $pair_x {
  lassign $channel channel_west channel_east
  lassign $pair pair_west pair_east
  block_region $channel_west $mouth_top $channel_east $core_top
  create_blockage -region [list $pair_west $band_floor $channel_west $core_top]
  create_blockage -region [list $channel_east $band_floor $pair_east $core_top]
}

source flow/bank/pins.tcl
source flow/bank/power.tcl
