// Two-flop synchronizer for signals from another clock domain.
module stw_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      metastable <= '0;
      data_out <= '0;
    end else begin
      metastable <= data_in;
      data_out <= metastable;
    end
  end

endmodule
