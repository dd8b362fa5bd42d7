# Study: clock latency of the top's registers by clock gate or tap
source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count 4
read_cluster_design $::env(CTS_DB)
set ::clock_tree_built 1
read_checked_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal -layers $estimate_layers
set_wire_rc -clock -layers $clock_estimate_layers
estimate_parasitics -placement

# Return the first clock gate or tap above a clock pin
proc root_of {term} {
  for {set depth 0} {$depth < 60} {incr depth} {
    if {[set net [$term getNet]] eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return "none"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return "gate:[$inst getName]" }
    if {[regexp {^clock_tap_(\w+)$} [$inst getName] match tap]} { return "tap:$tap" }
    set term ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} { set term $candidate }
    }
    if {$term eq ""} { return "other:[$inst getName]" }
  }
  return "deep"
}
set groups {}
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set root [root_of [sta::sta_to_db_pin $pin]]
  dict lappend groups $root [list [expr {1e12 * [dict get $corners ss]}] [expr {1e12 * [dict get $corners ff]}]]
}
puts [format "%-40s %6s %8s %8s %8s %8s %8s" root count ss_min ss_mean ss_max ff_mean ff_max]
dict for {root values} $groups {
  set ss [lmap v $values {lindex $v 0}]
  set ff [lmap v $values {lindex $v 1}]
  puts [format "%-40s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $root [llength $values] [tcl::mathfunc::min {*}$ss] \
    [expr {[tcl::mathop::+ {*}$ss] / [llength $ss]}] [tcl::mathfunc::max {*}$ss] [expr {[tcl::mathop::+ {*}$ff] / [llength $ff]}] [tcl::mathfunc::max {*}$ff]]
}
