# Spine cells in 2 um strips at each spine region's edges

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
read_cluster_design $build_dir/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the spine groups' cells in each 2 um strip of x
set strips {}
foreach group [$block getGroups] {
  if {![string match spine* [$group getName]]} continue
  foreach inst [$group getInsts] {
    dict incr strips [expr {int([lindex [$inst getLocation] 0] / double($dbu) / 2.0)}]
  }
}
proc strip_count {strips strip} {
  expr {[dict exists $strips $strip] ? [dict get $strips $strip] : 0}
}

# Report each region's edge strips and its fullest strip
foreach region [$block getRegions] {
  if {![string match spine* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set first [expr {int($x0 / 2.0)}]
    set last [expr {int(($x1 - 0.001) / 2.0)}]
    set fullest 0
    set fullest_x 0
    for {set strip $first} {$strip <= $last} {incr strip} {
      if {[strip_count $strips $strip] > $fullest} {
        set fullest [strip_count $strips $strip]
        set fullest_x [expr {2 * $strip}]
      }
    }
    puts [format "spine_edges: %-14s %7.1f to %7.1f um, west strip %4d, east strip %4d, fullest strip %4d at x %d um" \
      [$region getName] $x0 $x1 [strip_count $strips $first] [strip_count $strips $last] $fullest $fullest_x]
  }
}
