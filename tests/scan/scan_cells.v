// Flop and clock gate models for the scan shift simulation

// Mux-D scan flop with only an inverted output, as SDFH
module scan_mux_flop (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  // Keep an unknown SE unknown, so that a floating scan enable shows
  always @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule

// Flop with only an inverted output, as DFFHQN
module scan_plain_flop (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= !D;
  end

endmodule

// Latch-based clock gate, as ICG
module scan_clock_gate (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
