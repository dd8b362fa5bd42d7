# Cluster parasitics of the detailed route

source flow/common/procs.tcl
source flow/cluster/setup.tcl
source flow/cluster/procs.tcl
set_thread_count $threads

# Extract in a session of its own. Extraction rewrites the wires of the
# database in its session, and the hold ECO routes from the database as the
# router left it.
read_cluster_design $build_dir/6_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
puts "Wrote 6_route.spef"
