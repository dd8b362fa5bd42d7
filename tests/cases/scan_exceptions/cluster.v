// Top with two ways, their scan port stages and one chain of its own

module llc_cluster (
  input        clk,
  input        test_mode,
  input        scan_en,
  input  [4:0] scan_in,
  output [4:0] scan_out,
  input  [1:0] din,
  output       dout
);

  wire [3:0] in_stage_n;
  wire [3:0] bank_scan_in;
  wire [3:0] bank_scan_out;
  wire [3:0] out_stage_n;
  wire [1:0] way_dout;
  wire merged;
  wire result_n;

  // Input stages
  SDFHx1_ASAP7_75t_L in_stage0_reg (.CLK(clk), .D(scan_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(in_stage_n[0]));
  SDFHx1_ASAP7_75t_L in_stage1_reg (.CLK(clk), .D(scan_in[1]), .SE(scan_en), .SI(scan_in[1]), .QN(in_stage_n[1]));
  SDFHx1_ASAP7_75t_L in_stage2_reg (.CLK(clk), .D(scan_in[2]), .SE(scan_en), .SI(scan_in[2]), .QN(in_stage_n[2]));
  SDFHx1_ASAP7_75t_L in_stage3_reg (.CLK(clk), .D(scan_in[3]), .SE(scan_en), .SI(scan_in[3]), .QN(in_stage_n[3]));
  INVx1_ASAP7_75t_L in_stage0_inverter (.A(in_stage_n[0]), .Y(bank_scan_in[0]));
  INVx1_ASAP7_75t_L in_stage1_inverter (.A(in_stage_n[1]), .Y(bank_scan_in[1]));
  INVx1_ASAP7_75t_L in_stage2_inverter (.A(in_stage_n[2]), .Y(bank_scan_in[2]));
  BUFx2_ASAP7_75t_L in_stage3_buffer (.A(in_stage_n[3]), .Y(bank_scan_in[3]));

  // Ways
  llc_bank u_way0 (.clk(clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(bank_scan_in[1:0]),
    .scan_out(bank_scan_out[1:0]), .din(din[0]), .dout(way_dout[0]));
  llc_bank u_way1 (.clk(clk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(bank_scan_in[3:2]),
    .scan_out(bank_scan_out[3:2]), .din(din[1]), .dout(way_dout[1]));

  // Output stages
  SDFHx1_ASAP7_75t_L out_stage0_reg (.CLK(clk), .D(bank_scan_out[0]), .SE(scan_en), .SI(bank_scan_out[0]), .QN(out_stage_n[0]));
  SDFHx1_ASAP7_75t_L out_stage1_reg (.CLK(clk), .D(bank_scan_out[1]), .SE(scan_en), .SI(bank_scan_out[1]), .QN(out_stage_n[1]));
  SDFHx1_ASAP7_75t_L out_stage2_reg (.CLK(clk), .D(bank_scan_out[2]), .SE(scan_en), .SI(bank_scan_out[2]), .QN(out_stage_n[2]));
  SDFHx1_ASAP7_75t_L out_stage3_reg (.CLK(clk), .D(bank_scan_out[3]), .SE(scan_en), .SI(bank_scan_out[3]), .QN(out_stage_n[3]));
  INVx1_ASAP7_75t_L out_stage0_inverter (.A(out_stage_n[0]), .Y(scan_out[0]));
  INVx1_ASAP7_75t_L out_stage1_inverter (.A(out_stage_n[1]), .Y(scan_out[1]));
  INVx1_ASAP7_75t_L out_stage2_inverter (.A(out_stage_n[2]), .Y(scan_out[2]));
  INVx1_ASAP7_75t_L out_stage3_inverter (.A(out_stage_n[3]), .Y(scan_out[3]));

  // Top chain
  AND2x2_ASAP7_75t_L merge_gate (.A(way_dout[0]), .B(way_dout[1]), .Y(merged));
  SDFHx1_ASAP7_75t_L result_reg (.CLK(clk), .D(merged), .SE(scan_en), .SI(scan_in[4]), .QN(result_n));
  INVx1_ASAP7_75t_L result_inverter (.A(result_n), .Y(dout));
  BUFx2_ASAP7_75t_L top_tail_buffer (.A(result_n), .Y(scan_out[4]));

endmodule
