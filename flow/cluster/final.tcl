# Cluster final stage: fill, netlist and parasitics

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

read_cluster_design $build_dir/6_route.odb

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
exec openroad -no_init -no_splash -exit flow/common/eco_apply.tcl >@ stdout 2>@ stderr
report_stage final
report_named_paths final
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
report_clock_latency -digits 1 >> $report_dir/final_skew.rpt
save_stage_image final {Layers/*} true
