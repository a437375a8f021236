// Seam feather, pixel pairing and output register.
module stw_blend (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        enable,

  // LANES
  input  logic [11:0] left_value,        // lane 0
  input  logic [11:0] right_value,       // lane 1

  // COLUMN FLAGS
  // These arrive one cycle ahead of the lane values.
  input  logic        seam,
  input  logic        beat,
  input  logic        sol,
  input  logic        eol,
  input  logic [8:0]  alpha,             // weight of lane 1 in a seam, 0 to 256

  // OUTPUT
  output logic [23:0] out_pixel,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol
);

  logic pipe_clock;

  stw_clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // FLAG PIPE
  // Each entry holds seam, beat, sol and eol in that order.
  logic [3:0] flags_weights;
  logic [3:0] flags_products;
  logic [3:0] flags_pixels;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags_weights <= '0;
      flags_products <= '0;
      flags_pixels <= '0;
    end else begin
      flags_weights <= {seam, beat, sol, eol};
      flags_products <= flags_weights;
      flags_pixels <= flags_products;
    end
  end

  // WEIGHTS
  // Outside a seam both weights are 256, so each lane passes through the same multipliers
  // unchanged and lands in its own half of the beat.
  logic [8:0] left_weight;
  logic [8:0] right_weight;

  always_ff @(posedge pipe_clock) begin
    left_weight <= seam ? 9'd256 - alpha : 9'd256;
    right_weight <= seam ? alpha : 9'd256;
  end

  // PARTIAL PRODUCTS
  logic [16:0] left_low;
  logic [15:0] left_high;
  logic [16:0] right_low;
  logic [15:0] right_high;

  always_ff @(posedge pipe_clock) begin
    left_low <= left_value * left_weight[4:0];
    left_high <= left_value * left_weight[8:5];
    right_low <= right_value * right_weight[4:0];
    right_high <= right_value * right_weight[8:5];
  end

  // FEATHER
  logic [20:0] left_sum;
  logic [20:0] right_sum;
  logic [11:0] feather_pixel;
  logic [11:0] pixel_low;
  logic [11:0] pixel_high;

  assign left_sum = {left_high, 5'd0} + 21'(left_low);
  assign right_sum = {right_high, 5'd0} + 21'(right_low);
  assign feather_pixel = 12'((left_sum + right_sum + 21'd128) >> 8);

  always_ff @(posedge pipe_clock) begin
    pixel_low <= flags_products[3] ? feather_pixel : left_sum[19:8];
    pixel_high <= right_sum[19:8];
  end

  // PAIRING
  // In a seam the even column waits here for the odd one, and both leave as one beat.
  logic        seam_pixel;
  logic        beat_pixel;
  logic [11:0] pending;

  assign seam_pixel = flags_pixels[3];
  assign beat_pixel = flags_pixels[2];

  always_ff @(posedge pipe_clock) begin
    if (seam_pixel & ~beat_pixel) begin
      pending <= pixel_low;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_pixel <= '0;
      out_valid <= 1'b0;
      out_sol <= 1'b0;
      out_eol <= 1'b0;
    end else begin
      out_valid <= beat_pixel;
      out_sol <= flags_pixels[1];
      out_eol <= flags_pixels[0];
      if (!beat_pixel) begin
        out_pixel <= '0;
      end else if (seam_pixel) begin
        out_pixel <= {pixel_low, pending};
      end else begin
        out_pixel <= {pixel_high, pixel_low};
      end
    end
  end

endmodule
