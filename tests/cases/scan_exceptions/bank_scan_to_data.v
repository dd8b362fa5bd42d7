// Bank whose scan_in[1] also reaches a data input

module llc_bank (
  input        clk,
  input        test_mode,
  input        scan_en,
  input  [1:0] scan_in,
  output [1:0] scan_out,
  input        din,
  output       dout
);

  wire enable;
  wire chain_head;
  wire state0_n;
  wire state1_n;
  wire state2_n;
  wire mixed;

  // Scan enable
  BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en), .Y(enable));

  // Chain 0
  BUFx2_ASAP7_75t_L head_buffer (.A(scan_in[0]), .Y(chain_head));
  SDFHx1_ASAP7_75t_L state0_reg (.CLK(clk), .D(din), .SE(enable), .SI(chain_head), .QN(state0_n));
  SDFHx1_ASAP7_75t_L state1_reg (.CLK(clk), .D(state0_n), .SE(enable), .SI(state0_n), .QN(state1_n));
  INVx1_ASAP7_75t_L tail0_inverter (.A(state1_n), .Y(scan_out[0]));

  // Chain 1
  AND2x2_ASAP7_75t_L mix_gate (.A(scan_in[1]), .B(state1_n), .Y(mixed));
  SDFHx1_ASAP7_75t_L state2_reg (.CLK(clk), .D(mixed), .SE(enable), .SI(scan_in[1]), .QN(state2_n));
  BUFx2_ASAP7_75t_L tail1_buffer (.A(state2_n), .Y(scan_out[1]));

  // Data out
  INVx1_ASAP7_75t_L dout_inverter (.A(state2_n), .Y(dout));

endmodule
