// Tap select of one lane from the four window banks.
module stw_tap_select #(
  parameter int TAPS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               enable,

  // POSITION
  input  logic               position_valid,
  input  logic [1:0]         sensor,
  input  logic signed [12:0] low_index,
  input  logic [43:0]        next_words,      // next word of bank b in [11b+10:11b]

  // WINDOWS
  input  logic [767:0]       window_pixels,
  output logic               underrun,
  output logic [12*TAPS-1:0] taps
);

  localparam int LAST_OFFSET = 16 - TAPS;
  localparam int TAP_BITS    = 12 * TAPS;

  logic pipe_clock;

  stw_clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // OFFSET
  // The offset is formed in the cycle after the refill decision, from the bank's updated next
  // word, and then waits four cycles for the refill to land.
  logic               valid_held;
  logic [1:0]         sensor_held;
  logic signed [12:0] low_held;
  logic signed [10:0] bank_next_word;
  logic signed [13:0] offset;
  logic               outside;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_held <= 1'b0;
      underrun <= 1'b0;
    end else begin
      valid_held <= position_valid;
      underrun <= valid_held & outside;
    end
  end

  always_ff @(posedge pipe_clock) begin
    sensor_held <= sensor;
    low_held <= low_index;
  end

  assign bank_next_word = next_words[11 * sensor_held +: 11];
  assign offset = 14'(low_held) + 14'sd16 - (14'(bank_next_word) <<< 2);
  assign outside = (offset < 14'sd0) | (offset > 14'(LAST_OFFSET));

  // OFFSET PIPE
  logic [3:0] offset_delay [4];
  logic [1:0] sensor_delay [4];

  always_ff @(posedge pipe_clock) begin
    offset_delay[0] <= offset[3:0];
    sensor_delay[0] <= sensor_held;
    for (int stage = 1; stage < 4; stage++) begin
      offset_delay[stage] <= offset_delay[stage - 1];
      sensor_delay[stage] <= sensor_delay[stage - 1];
    end
  end

  // SELECT
  logic [191:0] bank_pixels;

  assign bank_pixels = window_pixels[192 * sensor_delay[3] +: 192];
  always_ff @(posedge pipe_clock) begin
    taps <= TAP_BITS'(bank_pixels >> (12 * offset_delay[3]));
  end

endmodule
