# Timing ECO: apply the threshold-voltage swaps to the unextracted database

set block_name $::env(FLOW_BLOCK)
source flow/common/procs.tcl
source flow/$block_name/setup.tcl

# Extraction rewrites the wires of the database that it reads, and a DEF
# written after it breaks M2 paths into edges that the stream-out drops.
# The swaps therefore go onto the database written before extraction.
read_db $build_dir/final.odb
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach line [split [read_file $report_dir/eco_vt.txt] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  set master [$db findMaster $new]
  if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old} {
    error "cannot swap $name from $old to $new"
  }
  $inst swapMaster $master
  incr count
}
puts "Applied $count threshold-voltage swaps"

# Write the database, the DEF for the stream-out and the netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
