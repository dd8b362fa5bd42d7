# Cluster spine regions: chain stages at the middle channel, cells by level

# The specification puts one register stage on each chain and on the status
# return between levels 1 and 2. An untimed placement pulls those registers
# toward the side with more pins, up to 350 um east of the middle channel,
# and puts decode and merge cells between their pins, so that some chains
# cross the spine twice. Fence the stage registers in a band at the middle
# channel, and each level's decode, tap and merge cells in that level's
# column (record "Cluster top, placement of the spine's chains").
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_width $spine_stage_width

set die_middle [expr {[[$block getDieArea] xMax] / 2}]

# Return the side of the spine that a cone's end belongs to: ways 0 to 3
# and the controller's column are near, ways 4 to 7 and memif far, and the
# spine's own registers and the reset synchronizers neither
proc end_side {inst} {
  global scan_kept_masters
  set name [$inst getName]
  if {[[$inst getMaster] getName] in $scan_kept_masters} {
    return reset
  }
  if {[regexp {^u_way(\d)$} $name match way]} {
    return [expr {$way < 4 ? "near" : "far"}]
  }
  if {[string match u_memif/* $name] || [string match u_memif_* $name]} {
    return far
  }
  if {[string match u_spine/* $name]} {
    return spine
  }
  return near
}

# Return the sides that a register's fan-in or fan-out cone ends at,
# through combinational cells. Clock and scan pins are left out.
proc cone_sides {start direction} {
  set sides {}
  set visited [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getName] in {CLK SI SE}} continue
      if {$direction eq "in" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
      if {[set net [$term getNet]] eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
      foreach port [$net getBTerms] {
        dict set sides [expr {[[$port getBBox] xMin] < $::die_middle ? "near" : "far"}] 1
      }
      foreach other [$net getITerms] {
        if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
        set next [$other getInst]
        if {[dict exists $visited $next]} continue
        dict set visited $next 1
        set master [$next getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          dict set sides [end_side $next] 1
        } elseif {[string match TIE* [$master getName]]} {
          continue
        } else {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $sides]
}

# Find the stage registers. A stage takes its data from one side and gives
# it to the other, from the far side to the controller and ways 0 to 3 on
# the west chain and the status return (or to nothing, for the status bits
# that the controller leaves unread), and from there to ways 4 to 7 and
# memif on the east chain and the commands. The ways' own reset and enable
# flops, which the flow puts at their pins, are left out.
set way_control {}
foreach pair [way_control_cells] {
  regexp {^u_way(\d)$} [[[lindex $pair 1] getInst] getName] match way
  dict set way_control [lindex $pair 0] $way
}
set stages {}
set stage_direction {}
set cell_group {}
set others {}
set counts [dict create west 0 east 0 other 0]
foreach inst [[$block findGroup spine] getInsts] {
  if {![[$inst getMaster] isSequential] || [dict exists $way_control $inst]} continue
  set in [cone_sides $inst in]
  set out [cone_sides $inst out]
  if {"far" in $in && "near" ni $in && "far" ni $out} {
    lappend stages $inst
    dict set stage_direction $inst west
    dict incr counts west
  } elseif {"far" ni $in && "far" in $out && "near" ni $out} {
    lappend stages $inst
    dict set stage_direction $inst east
    dict incr counts east
  } else {
    dict incr counts other
    lappend others "[$inst getName] in $in out $out"
  }
}
puts "Spine registers: [dict get $counts west] westbound stages, [dict get $counts east] eastbound stages, [dict get $counts other] others"

# Size the stage region at the middle channel, between levels 1 and 2, over
# the spine's height
set spine_region [$block findRegion spine]
set spine_box [lindex [$spine_region getBoundaries] 0]
set middle_x {}
foreach inst [$block getInsts] {
  if {[$inst getName] in {u_way2 u_way4}} {
    dict set middle_x [$inst getName] [expr {[$inst getName] eq "u_way2" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
  }
}
set centre [expr {([dict get $middle_x u_way2] + [dict get $middle_x u_way4]) / 2}]
set half [expr {round($stage_width * $dbu / 2)}]
set stage_x0 [expr {$centre - $half}]
set stage_x1 [expr {$centre + $half}]
set stage_area 0.0
foreach inst $stages {
  set master [$inst getMaster]
  set stage_area [expr {$stage_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set box_area [expr {double($stage_x1 - $stage_x0) * [$spine_box getDY] / $dbu / $dbu}]
puts [format "Stage region x %.1f to %.1f um, %.1f um2 for %d registers of %.1f um2 (%.1f%%)" \
  [expr {double($stage_x0) / $dbu}] [expr {double($stage_x1) / $dbu}] $box_area [llength $stages] $stage_area \
  [expr {100 * $stage_area / $box_area}]]

# Return the tags of the ends that a spine cell's fan-in or fan-out cone
# reaches through the spine's combinational cells: the way's number for a
# way pin, stage_west or stage_east for a stage register, reset for a reset
# synchronizer, spine for another spine register, and ctrl or memif for
# anything beyond the spine
proc end_tag {inst} {
  global stage_direction scan_kept_masters
  set name [$inst getName]
  if {[regexp {^u_way(\d)$} $name match way]} {
    return $way
  }
  if {[dict exists $stage_direction $inst]} {
    return stage_[dict get $stage_direction $inst]
  }
  if {[[$inst getMaster] getName] in $scan_kept_masters} {
    return reset
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    return ""
  }
  if {[string match u_spine/* $name]} {
    return spine
  }
  return [expr {[end_side $inst] eq "far" ? "memif" : "ctrl"}]
}

proc is_spine_logic {inst} {
  set master [$inst getMaster]
  return [expr {[string match u_spine/* [$inst getName]] && ![$master isSequential] && ![$master isBlock] &&
    ![string match TIE* [$master getName]]}]
}

proc cone_tags {inst direction} {
  global cone_memo
  if {[dict exists $cone_memo $direction $inst]} {
    return [dict get $cone_memo $direction $inst]
  }
  set tags {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in {CLK SI SE}} continue
    if {$direction eq "in" ? ![$term isInputSignal] : ![$term isOutputSignal]} continue
    if {[set net [$term getNet]] eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN}} continue
    foreach port [$net getBTerms] {
      dict set tags [expr {[[$port getBBox] xMin] < $::die_middle ? "ctrl" : "memif"}] 1
    }
    foreach other [$net getITerms] {
      if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
      if {[[$other getMTerm] getName] in {CLK SI SE}} continue
      set next [$other getInst]
      if {[is_spine_logic $next]} {
        foreach tag [cone_tags $next $direction] {
          dict set tags $tag 1
        }
      } elseif {[set tag [end_tag $next]] ne ""} {
        dict set tags $tag 1
      }
    }
  }
  set tags [dict keys $tags]
  dict set cone_memo $direction $inst $tags
  return $tags
}

# Return the level of a spine cell. A cell whose fan-out reaches the ways of
# one level alone is that level's decode or tap. A cell on a chain to the
# west, which ends at the controller or a west stage or starts at memif or
# a west stage, sits where that chain takes its last way source, and a cell
# on a chain to the east where its chain takes its last way source on the
# east. A chain cell with no way source sits where the chain enters the
# spine or leaves its stage. Any other cell takes the westmost level that
# it reads or drives, or level 0.
proc level_of {inst} {
  set in [lsearch -all -inline -not -exact [cone_tags $inst in] reset]
  set out [cone_tags $inst out]
  set out_levels [lsort -integer -unique [lmap tag $out {expr {[string is integer $tag] ? $tag / 2 : [continue]}}]]
  set in_levels [lsort -integer -unique [lmap tag $in {expr {[string is integer $tag] ? $tag / 2 : [continue]}}]]
  set west [expr {"ctrl" in $out || "stage_west" in $out || "memif" in $in || "stage_west" in $in}]
  set east [expr {"memif" in $out || "stage_east" in $out || "ctrl" in $in || "stage_east" in $in}]
  if {[llength $out_levels] == 1 && [llength $out] == [llength [lsearch -all -regexp $out {^\d$}]]} {
    return [lindex $out_levels 0]
  }
  if {$west && !$east} {
    if {[llength $in_levels] > 0} {
      return [lindex $in_levels 0]
    }
    return [expr {"stage_west" in $in ? 1 : ("memif" in $in ? 3 : 2)}]
  }
  if {$east && !$west} {
    if {[llength $in_levels] > 0} {
      return [lindex $in_levels end]
    }
    return [expr {"stage_east" in $in ? 2 : ("ctrl" in $in ? 0 : 1)}]
  }
  set levels [lsort -integer [concat $in_levels $out_levels]]
  return [expr {[llength $levels] > 0 ? [lindex $levels 0] : 0}]
}

# Rebuild the spine's regions: the stage region at the middle channel and,
# with SPINE_LEVELS, one region for each level's column, whose decode, tap
# and merge cells it holds. The gates that reset a stage register's data
# join the stage, since the reset comes from the controller's column and
# would otherwise cross to the level of the data's source and back. The flow's scripts need a region named spine,
# which is then level 0's, and its congestion report reads that region's
# first box.
set spine_group [$block findGroup spine]
set spine_insts [$spine_group getInsts]
set spine_y0 [$spine_box yMin]
set spine_y1 [$spine_box yMax]
set spine_x0 [$spine_box xMin]
set spine_x1 [$spine_box xMax]
odb::dbGroup_destroy $spine_group
odb::dbRegion_destroy $spine_region

# Create a region of spans west to east over the spine's height, and its
# group. The region lists its boxes last created first.
proc create_spine_region {name spans} {
  global block unit_region_type spine_y0 spine_y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $unit_region_type
  set pairs {}
  foreach {x0 x1} $spans {
    set pairs [linsert $pairs 0 [list $x0 $x1]]
  }
  foreach pair $pairs {
    lassign $pair x0 x1
    odb::dbBox_create $region $x0 $spine_y0 $x1 $spine_y1
  }
  return [odb::dbGroup_create $region $name]
}

set groups [dict create]
foreach inst $stages {
  dict set cell_group $inst spine_stage
}
dict set groups spine_stage [create_spine_region spine_stage [list $stage_x0 $stage_x1]]
set with_levels $spine_level_regions
if {$with_levels} {
  set cone_memo [dict create in {} out {}]
  set ways [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^u_way(\d)$} [$inst getName] match way]} {
      dict set ways $way [$inst getBBox]
    }
  }
  set edges [list $spine_x0]
  foreach way {2 4 6} {
    lappend edges [expr {([[dict get $ways [expr {$way - 2}]] xMax] + [[dict get $ways $way] xMin]) / 2}]
  }
  lappend edges $spine_x1
  set level_spans [dict create \
    0 [list [lindex $edges 0] [lindex $edges 1]] \
    1 [list [lindex $edges 1] $stage_x0] \
    2 [list $stage_x1 [lindex $edges 3]] \
    3 [list [lindex $edges 3] [lindex $edges 4]]]
  set level_counts [dict create 0 0 1 0 2 0 3 0]
  set reset_gates 0
  foreach inst $spine_insts {
    if {[dict exists $way_control $inst]} {
      set level [expr {[dict get $way_control $inst] / 2}]
    } elseif {[dict exists $cell_group $inst] || ![is_spine_logic $inst]} {
      continue
    } elseif {"reset" in [cone_tags $inst in] && [llength [lsearch -all -inline -not -glob [cone_tags $inst out] stage_*]] == 0} {
      dict set cell_group $inst spine_stage
      incr reset_gates
      continue
    } else {
      set level [level_of $inst]
    }
    dict set cell_group $inst [expr {$level == 0 ? "spine" : "spine_level$level"}]
    dict incr level_counts $level
  }
  puts "Spine cells by level: [join [lmap {level count} $level_counts {format "%s %d" $level $count}] {, }], reset gates of the stages $reset_gates"
  foreach level {1 2 3} {
    dict set groups spine_level$level [create_spine_region spine_level$level [dict get $level_spans $level]]
  }
  set spine_spans [dict get $level_spans 0]
} else {
  set spine_spans [list $spine_x0 $stage_x0 $stage_x1 $spine_x1]
}
dict set groups spine [create_spine_region spine $spine_spans]

# Put every spine cell in its group
foreach inst $spine_insts {
  set name [expr {[dict exists $cell_group $inst] ? [dict get $cell_group $inst] : "spine"}]
  [dict get $groups $name] addInst $inst
}

# Move the ways' reset release flop from the controller to the stage band.
# It drives only the ways' reset flops along the spine, and from the
# controller's edge it reached ways 6 and 7 about 830 um away in one cycle
# (run route-6).
set release_flop [$block findInst way_reset_release_reg]
if {$release_flop eq "NULL"} {
  error "no way_reset_release_reg to move to the stage band"
}
if {[$release_flop getGroup] ne "NULL"} {
  [$release_flop getGroup] removeInst $release_flop
}
[dict get $groups spine_stage] addInst $release_flop
puts "Moved way_reset_release_reg to the stage band"
foreach region [$block getRegions] {
  if {[string match spine* [$region getName]]} {
    puts "Region [$region getName]: [lmap box [$region getBoundaries] {format %.1f-%.1f [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]}]"
  }
}

# Write the stage list
set channel [open $report_dir/spine_stages.txt w]
foreach inst $stages {
  puts $channel "[dict get $stage_direction $inst] [$inst getName]"
}
puts $channel "# Other spine registers and their cones' sides"
foreach line $others {
  puts $channel "# $line"
}
close $channel
report_regions spine_placement

# Spread the spine's cells away from the edges that its regions share. Each
# level's chain cells are drawn to the neighbouring level and pile up against
# the fence, up to 490 cells in 2 um at the edge between levels 0 and 1 in
# run route-5, where the detailed route then kept its violations. Give the
# cells within depth um of a shared edge even distances from it over factor
# times that depth, in their order, and leave the overlaps to legalization.
proc spread_spine_edges {depth factor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spans {}
  foreach region [$block getRegions] {
    if {[string match spine* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend spans [list [$box xMin] [$box xMax]]
      }
    }
  }
  set shared {}
  foreach a $spans {
    foreach b $spans {
      if {[lindex $a 1] == [lindex $b 0]} {
        lappend shared [lindex $a 1]
      }
    }
  }
  set reach [expr {round($depth * $dbu)}]

  # Collect the cells near each side of each shared edge
  set sides [dict create]
  foreach group [$block getGroups] {
    if {![string match spine* [$group getName]]} continue
    set boxes [[$group getRegion] getBoundaries]
    foreach inst [$group getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      foreach box $boxes {
        set x0 [$box xMin]
        set x1 [$box xMax]
        if {$x < $x0 || $x >= $x1} continue
        if {$x0 in $shared && $x - $x0 < $reach} {
          dict lappend sides "$x0 $x1 east" [list [expr {$x - $x0}] [$inst getName] $inst $width]
        } elseif {$x1 in $shared && $x1 - $x - $width < $reach} {
          dict lappend sides "$x0 $x1 west" [list [expr {$x1 - $x - $width}] [$inst getName] $inst $width]
        }
        break
      }
    }
  }

  # Give them even distances from the edge in their order
  set moved 0
  dict for {side cells} $sides {
    lassign $side x0 x1 direction
    set cells [lsort -integer -index 0 [lsort -index 1 $cells]]
    set count [llength $cells]
    set rank 0
    foreach cell $cells {
      lassign $cell distance name inst width
      set spread [expr {round(($rank + 0.5) / $count * $factor * $reach)}]
      lassign [$inst getLocation] x y
      if {$direction eq "east"} {
        set new_x [expr {min($x1 - $width, $x0 + $spread)}]
      } else {
        set new_x [expr {max($x0, $x1 - $width - $spread)}]
      }
      $inst setLocation $new_x $y
      incr moved
      incr rank
    }
  }
  puts "Spread $moved spine cells within $depth um of [llength [lsort -unique $shared]] shared region edges"
}
