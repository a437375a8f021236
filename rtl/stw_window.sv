// Sixteen-pixel window on one sensor's row, refilled a word at a time.
module stw_window #(
  parameter int         TAPS   = 8,
  parameter logic [1:0] SENSOR = 2'd0
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               line_start,
  input  logic [11:0]        start_index,     // pixel index of the sensor's start state

  // DEMAND
  input  logic               position_valid,
  input  logic [3:0]         lane_sensor,
  input  logic [21:0]        lane_low_word,   // word of lane l's lowest tap in [11l+10:11l]

  // LINE STORE
  output logic               read_enable,
  output logic [7:0]         read_address,
  input  logic [47:0]        read_data,

  // WINDOW
  output logic signed [10:0] next_word,       // slot 0 holds word next_word - 4 once the reads land
  output logic [191:0]       pixels
);

  localparam int HALF = (TAPS - 1) / 2;

  // DEMAND
  logic               lane_zero;
  logic               lane_one;
  logic signed [10:0] demand_word;
  logic signed [10:0] first_word;
  logic               demand;

  assign lane_zero = lane_sensor[1:0] == SENSOR;
  assign lane_one = lane_sensor[3:2] == SENSOR;
  assign demand_word = lane_zero ? lane_low_word[10:0] : lane_low_word[21:11];
  assign first_word = next_word - 11'sd4;
  assign demand = position_valid & (lane_zero | lane_one) & (demand_word > first_word);

  // PREFILL START
  logic signed [10:0] start_word;

  assign start_word = 11'(({start_index[11], start_index} - 13'(HALF)) >> 2);

  // READ SCHEDULE
  // The four prefill reads follow line_start back to back. A steady read is issued only when
  // the lowest tap moves into the next word, so that it lands as the oldest word retires.
  logic [1:0]         prefill_left;
  logic               issue;
  logic signed [10:0] read_word;
  logic               below_row;
  logic               above_row;
  logic               replicate_low;
  logic               replicate_high;

  assign issue = line_start | (prefill_left != 2'd0) | demand;
  assign read_word = line_start ? start_word : next_word;
  assign below_row = read_word < 11'sd0;
  assign above_row = read_word > 11'sd255;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      prefill_left <= '0;
      next_word <= '0;
      read_enable <= 1'b0;
      read_address <= '0;
      replicate_low <= 1'b0;
      replicate_high <= 1'b0;
    end else begin
      read_enable <= issue;

      if (line_start) begin
        prefill_left <= 2'd3;
      end else if (prefill_left != 2'd0) begin
        prefill_left <= prefill_left - 2'd1;
      end

      if (issue) begin
        next_word <= read_word + 11'sd1;
        read_address <= below_row ? 8'd0 : above_row ? 8'd255 : read_word[7:0];
        replicate_low <= below_row;
        replicate_high <= above_row;
      end
    end
  end

  // LANDING
  // Store data is valid three cycles after the read is presented.
  logic [2:0] landing;
  logic [2:0] low_delay;
  logic [2:0] high_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      landing <= '0;
      low_delay <= '0;
      high_delay <= '0;
    end else begin
      landing <= {landing[1:0], read_enable};
      low_delay <= {low_delay[1:0], replicate_low};
      high_delay <= {high_delay[1:0], replicate_high};
    end
  end

  // SLOTS
  // A word outside the row is replaced by the edge pixel of word 0 or word 255.
  logic        slot_clock;
  logic [47:0] word_in;

  assign word_in = low_delay[2] ? {4{read_data[11:0]}} : high_delay[2] ? {4{read_data[47:36]}} : read_data;

  stw_clock_gate u_slot_gate (
    .clock       (clock),
    .enable      (landing[2]),
    .test_enable (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    pixels <= {word_in, pixels[191:48]};
  end

endmodule
