// Top without ways, so that no way scan pin exists

module llc_cluster (
  input        clk,
  input        test_mode,
  input        scan_en,
  input  [4:0] scan_in,
  output [4:0] scan_out,
  input  [1:0] din,
  output       dout
);

  wire merged;
  wire result_n;

  // Top chain
  AND2x2_ASAP7_75t_L merge_gate (.A(din[0]), .B(din[1]), .Y(merged));
  SDFHx1_ASAP7_75t_L result_reg (.CLK(clk), .D(merged), .SE(scan_en), .SI(scan_in[4]), .QN(result_n));
  INVx1_ASAP7_75t_L result_inverter (.A(result_n), .Y(dout));
  BUFx2_ASAP7_75t_L top_tail_buffer (.A(result_n), .Y(scan_out[4]));

endmodule
