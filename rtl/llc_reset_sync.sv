// Reset synchronizer

module llc_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_qn;

  // The kit flop has only an inverted output, so the first stage clears
  // (QN high in reset) and the second one sets (QN low in reset). The
  // output then asserts at once and releases on the second edge.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK(clk),
    .D(1'b1),
    .RESETN(async_rst_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(async_rst_n),
    .QN(sync_rst_n)
  );

  // Check that no clock edge takes the output low. The output falls only
  // through the asynchronous set, which the functional constraints rely on
  // when they drop setup of a clocked fall.
  no_clocked_fall: assert property (@(posedge clk) !(first_qn && sync_rst_n));

endmodule
