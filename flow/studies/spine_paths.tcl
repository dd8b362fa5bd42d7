# Study: where the spine's worst paths and stage registers sit

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $::env(PATHS_DB)
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set label $::env(PATHS_LABEL)
file mkdir $report_dir
set channel [open $report_dir/spine_paths_$label.txt w]

proc say {line} {
  global channel
  puts $line
  puts $channel $line
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Report the x of the stage registers of each direction, from the list that
# the placement study wrote
set stage_x {}
set list_channel [open $::env(STAGE_LIST)]
foreach line [split [read $list_channel] \n] {
  set fields [split $line " "]
  if {[llength $fields] != 2 || [string match #* $line]} continue
  set direction [lindex $fields 0]
  set name [lindex $fields 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "stage register $name is not in the database"
  }
  regsub -all {\\?\[[0-9]+\\?\]} [string map {u_spine/ {}} $name] {} family
  set x [um [lindex [$inst getLocation] 0]]
  dict lappend stage_x "$direction $family" $x
  dict lappend stage_x "$direction all" $x
}
close $list_channel
say "$label: stage registers, x in um (min, median, max)"
foreach key [lsort [dict keys $stage_x]] {
  set values [lsort -real [dict get $stage_x $key]]
  say [format "$label: %-5s %-22s %4d  %6.1f %6.1f %6.1f" {*}$key [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

# Walk each named path of a summary file, from its start to its end, and
# report every cell on it with its location
set summary [open $::env(PATHS_SUMMARY)]
set lines [split [read $summary] \n]
close $summary
foreach line $lines {
  if {![regexp {^\S+\s+(\S+)\s+slack\s+(\S+) ps\s+(\S+) -> (\S+)} $line match name slack from to]} continue
  if {$name ni {west_chain_far west_chain_near east_chain_near east_chain_far status_far}} continue
  set start [sta::sta_to_db_pin [get_pins $from]]
  if {[[[$start getInst] getMaster] isSequential]} {
    set start_args [list -from [get_cells [[$start getInst] getName]]]
  } else {
    set start_args [list -through [get_pins $from]]
  }
  set path [lindex [find_timing_paths {*}$start_args -to [get_pins $to] -path_delay max] 0]
  say "$label: $name, slack in the summary $slack ps"
  set previous ""
  foreach point [get_property $path points] {
    set pin [sta::sta_to_db_pin [get_property $point pin]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set inst [$pin getInst]
    if {$inst eq $previous} continue
    set previous $inst
    lassign [$inst getLocation] x y
    if {[[$inst getMaster] isBlock]} {
      set box [$pin getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    say [format "$label:   %-42s %-22s x %6.1f y %6.1f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}
close $channel

# Report the routing demand across the whole spine from the database's
# routing grid. The stage and level regions split the spine, and the flow's
# report reads the first box of the spine's region alone, so this session
# joins them into one region. The database is not written.
if {[info exists ::env(PATHS_CONGESTION)] && $::env(PATHS_CONGESTION)} {
  set x0 {}
  set x1 {}
  foreach region [$block getRegions] {
    if {![string match spine* [$region getName]]} continue
    foreach box [$region getBoundaries] {
      lappend x0 [$box xMin]
      lappend x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
    }
  }
  foreach region [$block getRegions] {
    if {[string match spine* [$region getName]]} {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
    }
  }
  set whole [odb::dbRegion_create $block spine]
  odb::dbBox_create $whole [tcl::mathfunc::min {*}$x0] $y0 [tcl::mathfunc::max {*}$x1] $y1
  report_spine_congestion ${label}_whole
}
