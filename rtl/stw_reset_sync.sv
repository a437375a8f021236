// Reset synchronizer with asynchronous assertion and a test bypass.
module stw_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic [1:0] stages;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Scan controls the reset directly from the port in test mode.
  assign reset_n_out = test_mode ? reset_n_in : stages[1];

endmodule
