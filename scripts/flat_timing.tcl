# Flat timing of the cluster, one corner and mode

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set MODE $::env(FLAT_MODE)
sta::set_thread_count $::env(THREADS)

# Read the kit's and the SRAMs' Liberty of this corner only
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} $group]
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$date.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_256x34} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Find the port budgets' reference pins as sign-off does, from the top alone
# with the ways' timing views, and stop
if {$::env(FLAT_STEP) eq "reference"} {
  read_liberty $::env(BANK_VIEW_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design llc_cluster
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  source $::env(FLAT_SDC)
  foreach {clock words} [list clk $clk_arrival cfg_clk $cfg_arrival] {
    if {[lsearch $words -reference_pin] < 0} {
      error "no reference pin for $clock"
    }
    puts "FLAT reference $clock [get_full_name [lindex $words end]]"
  }
  exit
}

# Link the top's netlist with the ways' own netlist in place of their views
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design llc_cluster

# Read the top's parasitics, then the way's for each of its instances
read_spef $::env(TOP_SPEF)
foreach way [get_cells -filter {ref_name == llc_bank} *] {
  read_spef -path [get_full_name $way] $::env(BANK_SPEF)
  puts "FLAT way [get_full_name $way]"
}

# Count the drivers without parasitics that drive a load. A driver with no
# load, such as a clock tree's dummy load or an unread input port, has no
# wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  if {[set pins [get_pins -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $pins]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name not found"
  }
  set loads 0
  if {$net ne ""} {
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  }
  if {$loads > 0} {
    incr unannotated
    puts "Unannotated driver with loads: $name"
  } else {
    incr unloaded
  }
}
puts "Found $unloaded unannotated drivers without loads."
puts "Found $unannotated unannotated drivers with loads."

# Read the constraints with the clocks propagated, and the port budgets
# counted from the top's own reference pins
set ::clock_tree_built 1
set flat_reference_pins $::env(FLAT_REFERENCE)
puts "FLAT port budgets from [dict get $flat_reference_pins clk] and [dict get $flat_reference_pins cfg_clk]"
source $::env(FLAT_SDC)

# Propagate every clock. The constraints propagate them in at_mean_arrival,
# which they skip once flat_reference_pins names the reference pins, and
# flat timing of commit f1f7df4 ran with ideal clocks for that reason.
foreach clock [all_clocks] {
  set_propagated_clock $clock
  puts "FLAT clock [get_name $clock] propagated [get_property $clock is_propagated]"
}

# Write the worst paths and the figures that the driver reads
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
