# Cluster final stage: fill, netlist and parasitics

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/6_repair.odb

# Fill every gap in the rows with plain filler cells. Decaps placed after
# routing can break the spacing to the wires.
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/final_check.rpt
global_connect
check_supplies final

# Write the database, the DEF for the stream-out and the netlist without
# physical-only cells
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [physical_only_masters] $build_dir/final.v

# Extract parasitics. ASAP7 has one set of extraction rules, so every corner
# gets the same parasitics, written once for each corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build_dir/final_$corner.spef
}

# Time the routed top with its parasitics, one corner's file each, in the
# functional mode
read_spef -corner ss $build_dir/final_slow.spef
read_spef -corner ff $build_dir/final_fast.spef
set ::clock_tree_built 1
read_checked_sdc $sdc_file

# Mend setup misses on the extracted wires by threshold voltage, then apply
# the swaps to the database written before extraction in a session of its
# own
source flow/cluster/eco.tcl
source flow/common/eco_vt.tcl

# Find the clock network: every buffer, inverter and clock gate from the
# clock ports to the registers and ways
set block [ord::get_db_block]
set clock_cells {}
set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm cfg_clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|HB|ICG)} $master] || [dict exists $clock_cells [$inst getName]]} continue
      dict set clock_cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
puts "Clock network: [dict size $clock_cells] cells"

# Undo the swaps of clock network cells, which the swap rounds reach
# through each path's clock network as well as its data path. Only the
# balance below changes the tree's cells.
set kept {}
set undone 0
foreach line [split [read_file $report_dir/eco_vt.txt] "\n"] {
  if {$line ne "" && ![string match "#*" $line] && [dict exists $clock_cells [lindex $line 0]]} {
    lassign $line name old new
    replace_cell [get_cells $name] $old
    incr undone
    continue
  }
  lappend kept $line
}
puts "ECO: $undone clock network cells kept at LVT"

# Balance the clock taps on the extracted wires, and apply those swaps
# with the data paths' swaps
source flow/cluster/clock_balance.tcl
set channel [open $report_dir/eco_vt.txt w]
puts $channel [join [concat $kept $balance_swaps] "\n"]
close $channel
exec openroad -no_init -no_splash -exit flow/common/eco_apply.tcl >@ stdout 2>@ stderr
report_stage final
report_named_paths final
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_clock_latency -digits 1 >> $report_dir/final_skew.rpt
save_stage_image final {Layers/*} true
