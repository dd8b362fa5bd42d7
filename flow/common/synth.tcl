# Yosys synthesis to ASAP7 LVT at the slow corner

yosys -import
set block $::env(FLOW_BLOCK)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/$block/setup.tcl
file mkdir $build_dir/lib $build_dir/reports

# Unpack the slow LVT Liberty, since ABC reads no gzip
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  set packed [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]] 0]
  set unpacked $build_dir/lib/[file rootname [file tail $packed]]
  exec gzip -dc $packed > $unpacked
  lappend cell_libs $unpacked
}
set seq_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $seq_lib

# Read kit cells and macros as black boxes
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach master $macro_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$master.lib
}

# Elaborate the RTL, packages first, without the assertions, which are for
# simulation only
read_slang --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Map to generic gates and leave adders to ABC
synth -top $design -flatten -noabc
opt_clean -purge

# Gate the clock of wide enables, with the test enable tied off until scan insertion
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Name each flop after the register bit that it holds
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Collect the cells that neither mapper may use
set excluded {}
foreach lib $cell_libs {
  set channel [open $lib]
  foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $channel]] {
    foreach pattern $dont_use_cells {
      if {[string match $pattern $cell]} {
        lappend excluded -dont_use $cell
        break
      }
    }
  }
  close $channel
}

# Map flops to DFFHQN, which has the scan twin SDFH
dfflibmap -liberty $seq_lib {*}$excluded
opt_clean -purge

# Map logic for delay at the clock period
set constraints $build_dir/lib/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver_cell"
puts $channel "set_load $abc_load"
close $channel
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D $synth_period {*}$liberty_args -constr $constraints {*}$excluded
opt_clean -purge

# Tie constants and drive each port from a cell
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Report cells, flops and area
set stat_libs $liberty_args
foreach master $macro_masters {
  lappend stat_libs -liberty $platform_dir/lib/NLDM/$master.lib
}
tee -q -o $build_dir/reports/synth_stat.rpt stat {*}$stat_libs
tee -q -o $build_dir/reports/synth_stat.json stat -json {*}$stat_libs
source flow/common/synth_summary.tcl

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
