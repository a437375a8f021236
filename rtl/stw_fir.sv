// Polyphase FIR of one lane.
module stw_fir #(
  parameter int TAPS = 8
) (
  input  logic               clock,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [12*TAPS-1:0] taps,
  input  logic [63:0]        coefficients,    // byte k is tap k, 6 fraction bits
  output logic [11:0]        value
);

  localparam int PAIRS = (TAPS + 1) / 2;

  logic pipe_clock;

  stw_clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // PARTIAL PRODUCTS
  // Each 12 x 8 product is split on the coefficient nibbles, the low one unsigned and the high
  // one signed, so that a stage holds a 12 x 4 multiply.
  logic signed [20:0] product [TAPS];

  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    logic        [15:0] low_product;
    logic signed [16:0] high_product;

    always_ff @(posedge pipe_clock) begin
      low_product <= taps[12*tap +: 12] * coefficients[8*tap +: 4];
      high_product <= signed'({1'b0, taps[12*tap +: 12]}) * signed'(coefficients[8*tap+4 +: 4]);
    end

    assign product[tap] = (21'(high_product) <<< 4) + 21'({1'b0, low_product});
  end

  // PAIR SUMS
  logic signed [21:0] pair_sum [PAIRS];

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic signed [21:0] sum;

    if (2 * pair + 1 < TAPS) begin : gen_two
      always_ff @(posedge pipe_clock) begin
        sum <= 22'(product[2*pair]) + 22'(product[2*pair+1]);
      end
    end else begin : gen_one
      always_ff @(posedge pipe_clock) begin
        sum <= 22'(product[2*pair]);
      end
    end

    assign pair_sum[pair] = sum;
  end

  // ACCUMULATE AND ROUND
  logic signed [23:0] rounded;
  logic signed [17:0] total;             // rounded sum without its fraction

  always_comb begin
    rounded = 24'sd32;
    for (int pair = 0; pair < PAIRS; pair++) begin
      rounded = rounded + 24'(pair_sum[pair]);
    end
  end

  always_ff @(posedge pipe_clock) begin
    total <= rounded[23:6];
  end

  // CLAMP
  always_ff @(posedge pipe_clock) begin
    if (total[17]) begin
      value <= 12'd0;
    end else if (total[16:12] != 5'd0) begin
      value <= 12'hfff;
    end else begin
      value <= total[11:0];
    end
  end

endmodule
