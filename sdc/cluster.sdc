# llc_cluster constraints, in ps and fF

# Mode (func or shift) and clock period, both overridable by the caller
if {![info exists MODE]} {
  set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}
if {![info exists CLK_PERIOD]} {
  set CLK_PERIOD 1000
}
set cfg_period 10000
if {$MODE eq "shift"} {
  set period 10000
} else {
  set period $CLK_PERIOD
}

# Clocks
create_clock -name clk -period $period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks clk]
set_clock_uncertainty -setup [expr {0.03 * $cfg_period}] [get_clocks cfg_clk]
set_clock_uncertainty -hold 10 [get_clocks {clk cfg_clk}]

# Test controls
if {$MODE eq "func"} {
  # Hold scan enable at 0, since the functional mode never shifts
  set_case_analysis 0 [get_ports scan_en]
  # Hold test mode at 0, so that way_en alone opens each way's clock gate
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Hold test mode at 1, which opens every way's clock gate for shifting
  set_case_analysis 1 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM macros by 10%, since their Liberty is a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hold every pin to the kit's transition limit. The ways' timing views carry
# no limit on their pins, so a long net into a way would otherwise go
# unrepaired.
set_max_transition 320 [current_design]

# Port budgets as fractions of the period, counted from the mean clock arrival.
# Flat timing reads the ways' own registers, which would move the mean, so
# it names the reference pin that the top alone gives in
# flat_reference_pins.
source /opt/signoff/sdc.tcl
if {[info exists flat_reference_pins]} {
  set clk_arrival [list -clock clk -reference_pin [get_pins [dict get $flat_reference_pins clk]]]
  set cfg_arrival [list -clock cfg_clk -reference_pin [get_pins [dict get $flat_reference_pins cfg_clk]]]
} else {
  set clk_arrival [at_mean_arrival clk]
  set cfg_arrival [at_mean_arrival cfg_clk]
}

# Mesh request and response, west edge
set mesh_budget 0.40
set mesh_inputs [get_ports {mreq_valid mreq_hdr[*] mreq_data[*] mrsp_ready}]
set mesh_outputs [get_ports {mreq_ready mrsp_valid mrsp_hdr[*] mrsp_data[*]}]
set_input_delay {*}$clk_arrival -max [expr {$mesh_budget * $period}] $mesh_inputs
set_input_delay {*}$clk_arrival -min 0 $mesh_inputs
set_output_delay {*}$clk_arrival -max [expr {$mesh_budget * $period}] $mesh_outputs
set_output_delay {*}$clk_arrival -min 0 $mesh_outputs

# Memory fill and eviction, east edge
set memory_budget 0.55
set memory_inputs [get_ports {fill_valid fill_hdr[*] fill_data[*] evict_ready}]
set memory_outputs [get_ports {fill_ready evict_valid evict_hdr[*] evict_data[*]}]
set_input_delay {*}$clk_arrival -max [expr {$memory_budget * $period}] $memory_inputs
set_input_delay {*}$clk_arrival -min 0 $memory_inputs
set_output_delay {*}$clk_arrival -max [expr {$memory_budget * $period}] $memory_outputs
set_output_delay {*}$clk_arrival -min 0 $memory_outputs

# Mesh link, in at one edge and out at the other
set link_budget 0.50
set link_inputs [get_ports {link_eb_in[*] link_wb_in[*]}]
set link_outputs [get_ports {link_eb_out[*] link_wb_out[*]}]
set_input_delay {*}$clk_arrival -max [expr {$link_budget * $period}] $link_inputs
set_input_delay {*}$clk_arrival -min 0 $link_inputs
set_output_delay {*}$clk_arrival -max [expr {$link_budget * $period}] $link_outputs
set_output_delay {*}$clk_arrival -min 0 $link_outputs

# Scan, test and cluster number ports. The top's last scan chain holds the
# cfg_clk registers, since the flow gives each clock domain chains of its own
# and the smaller domain the highest ports, so its ports count from cfg_clk.
set other_budget 0.40
set cfg_scan_chain 105
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < $cfg_scan_chain} {incr chain} {
  lappend clk_scan_inputs scan_in\[$chain\]
  lappend clk_scan_outputs scan_out\[$chain\]
}
set other_inputs [get_ports [concat {scan_en test_mode cluster_id[*]} $clk_scan_inputs]]
set other_outputs [get_ports $clk_scan_outputs]
set_input_delay {*}$clk_arrival -max [expr {$other_budget * $period}] $other_inputs
set_input_delay {*}$clk_arrival -min 0 $other_inputs
set_output_delay {*}$clk_arrival -max [expr {$other_budget * $period}] $other_outputs
set_output_delay {*}$clk_arrival -min 0 $other_outputs

# Scan ports of the cfg_clk chain
set cfg_scan_input [get_ports scan_in\[$cfg_scan_chain\]]
set cfg_scan_output [get_ports scan_out\[$cfg_scan_chain\]]
set_input_delay {*}$cfg_arrival -max [expr {$other_budget * $cfg_period}] $cfg_scan_input
set_input_delay {*}$cfg_arrival -min 0 $cfg_scan_input
set_output_delay {*}$cfg_arrival -max [expr {$other_budget * $cfg_period}] $cfg_scan_output
set_output_delay {*}$cfg_arrival -min 0 $cfg_scan_output

# Ways' scan pins in func mode. SDFHx1 checks setup on SI even while SE is
# at 0, so the timer would time these paths although they carry no
# functional data there. scripts/scan_exceptions proves that from the
# netlists. Hold stays timed.
if {$MODE eq "func"} {
  # Drop setup into the ways' scan inputs, which reach only SI pins whose
  # SE is held at 0
  set_false_path -setup -through [get_pins {u_way*/scan_in[*]}]
  # Drop setup out of the ways' scan outputs, whose stages drive only the
  # scan_out ports, which the chip reads in shift alone
  set_false_path -setup -through [get_pins {u_way*/scan_out[*]}]
}

# Synchronous reset release in func. The synchronizer sits at the west edge,
# and its output reaches the last way flops about 830 um east in one cycle.
if {$MODE eq "func"} {
  set reset_sync_output [get_pins u_clk_reset_sync.u_second/QN]
  set way_control_inputs [get_pins {u_spine/bank_rst_n[*]_reg/D u_spine/bank_way_en[*]_reg/D}]
  # Drop setup of a fall through the synchronizer's clock. Its output falls
  # only through its asynchronous set, as the assertion no_clocked_fall in
  # llc_reset_sync checks at every clock edge.
  set_false_path -setup -fall_through $reset_sync_output
  # Give the release two cycles to reach the ways' reset and enable flops in
  # the spine. In the first cycle after it they load their reset values, as
  # the assertion release_keeps_way_flops in llc_cluster checks.
  set_multicycle_path 2 -setup -rise_through $reset_sync_output -to $way_control_inputs
  # Keep the hold check of that release at the launch edge
  set_multicycle_path 1 -hold -rise_through $reset_sync_output -to $way_control_inputs
}

# Register port on cfg_clk, north edge
set register_budget 0.45
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$cfg_arrival -max [expr {$register_budget * $cfg_period}] $register_inputs
set_input_delay {*}$cfg_arrival -min 0 $register_inputs
set_output_delay {*}$cfg_arrival -max [expr {$register_budget * $cfg_period}] $register_outputs
set_output_delay {*}$cfg_arrival -min 0 $register_outputs

# Asynchronous resets and crossings. Each bound below is one clk period at
# most: a crossing's value is sampled by a two-flop synchronizer or held
# until the handshake has passed one, so only the wire delay is bounded.
set crossing_bound 1000

# The resets assert asynchronously at their synchronizers and at the gated
# valid and ready outputs. Bound every path from each reset port, and drop
# hold, since the release is retimed by the synchronizer. The zero input
# delay only marks the port's clock domain, so it names the clock without
# the mean arrival's reference pin: that would start each bounded path at
# the tree's depth, about 830 ps at the top, and bound more than the wire.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Captured access into the clk domain. The write flag, address and write
# data load on the cfg_clk edge that registers a new request and hold until
# the next one, and the clk side reads them only after that request has
# passed its synchronizer.
set captured_registers [get_cells -hierarchical -filter {full_name =~ u_regs?captured_*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $captured_registers -to [get_clocks clk]
set_false_path -hold -from $captured_registers -to [get_clocks clk]

# Request into the clk domain, sampled by its synchronizer
set request_register [get_cells -hierarchical -filter {full_name =~ u_regs?request_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $request_register -to [get_clocks clk]
set_false_path -hold -from $request_register -to [get_clocks clk]

# Synchronized cfg_clk reset into the clk domain, through the gate on the
# request. It falls at once and rises two cfg_clk edges after the request
# has been cleared, so the gate only ever passes a fall and only the wire
# delay is bounded.
set cfg_reset_register [get_cells -hierarchical -filter {full_name =~ u_cfg_reset_sync?u_second}]
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_reset_register -to [get_clocks clk]
set_false_path -hold -from $cfg_reset_register -to [get_clocks clk]

# Acknowledge into the cfg_clk domain, sampled by its synchronizer
set served_register [get_cells -hierarchical -filter {full_name =~ u_regs?served_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $served_register -to [get_clocks cfg_clk]
set_false_path -hold -from $served_register -to [get_clocks cfg_clk]

# Read data, held in the clk domain from before the acknowledge rises until
# the request falls, and captured on the cfg_clk side at the acknowledge's
# synchronized rising edge
set read_word [get_cells -hierarchical -filter {full_name =~ u_regs?read_word*_reg}]
set_max_delay $crossing_bound -ignore_clock_latency -from $read_word -to [get_clocks cfg_clk]
set_false_path -hold -from $read_word -to [get_clocks cfg_clk]
