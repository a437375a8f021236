// Clock gate around the kit's latch-based gating cell.
module stw_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clock
);

  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clock),
    .GATE (enable),
    .CLK  (clock),
    .SCE  (test_enable)
  );

endmodule
