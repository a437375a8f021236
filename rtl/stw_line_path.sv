// Line path from line start to the output beats.
module stw_line_path #(
  parameter int TAPS = 8
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // CONFIGURATION
  input  logic [35:0]  seam_start,
  input  logic [20:0]  seam_width,
  input  logic [26:0]  seam_step,
  input  logic [767:0] map_state,

  // LINE CONTROL
  input  logic         line_start,
  output logic         line_active,
  output logic         line_reading,
  output logic         line_done,

  // LINE STORE
  output logic [3:0]   store_read_enable,
  output logic [31:0]  store_read_address,
  input  logic [191:0] store_read_data,

  // PHASE TABLES
  output logic [1:0]   phase_read_enable,
  output logic [11:0]  phase_address,
  input  logic [127:0] phase_coefficients,
  output logic         window_underrun,

  // OUTPUT
  output logic [23:0]  out_pixel,
  output logic         out_valid,
  output logic         out_sol,
  output logic         out_eol
);

  // SEQUENCER
  logic [1:0]  map_load;
  logic [1:0]  map_load_sensor;
  logic [1:0]  map_advance;
  logic [1:0]  map_step_two;
  logic        map_take_other;
  logic        column_valid;
  logic        position_valid;
  logic [3:0]  lane_sensor;
  logic [1:0]  lane_underrun;
  logic        blend_seam;
  logic        blend_beat;
  logic        blend_sol;
  logic        blend_eol;
  logic [8:0]  blend_alpha;

  stw_sequencer u_sequencer (
    .clock           (clock),
    .reset_n         (reset_n),
    .line_start      (line_start),
    .line_end        (out_eol),
    .seam_start      (seam_start),
    .seam_width      (seam_width),
    .seam_step       (seam_step),
    .map_load        (map_load),
    .map_load_sensor (map_load_sensor),
    .map_advance     (map_advance),
    .map_step_two    (map_step_two),
    .map_take_other  (map_take_other),
    .column_valid    (column_valid),
    .position_valid  (position_valid),
    .lane_sensor     (lane_sensor),
    .lane_underrun   (lane_underrun),
    .window_underrun (window_underrun),
    .blend_seam      (blend_seam),
    .blend_beat      (blend_beat),
    .blend_sol       (blend_sol),
    .blend_eol       (blend_eol),
    .blend_alpha     (blend_alpha),
    .line_active     (line_active),
    .line_reading    (line_reading)
  );

  assign line_done = out_eol;

  // MAPPERS
  logic [191:0] one_step_state [2];
  logic [25:0]  low_index;

  stw_mapper #(
    .TAPS (TAPS)
  ) u_mapper0 (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .load              (map_load[0]),
    .load_sensor       (2'd0),
    .advance           (map_advance[0]),
    .step_two          (map_step_two[0]),
    .take_other        (map_take_other),
    .start_states      (map_state),
    .other_state       (one_step_state[1]),
    .one_step_state    (one_step_state[0]),
    .pipe_enable       (line_active),
    .column_valid      (column_valid),
    .low_index         (low_index[12:0]),
    .phase_read_enable (phase_read_enable[0]),
    .phase_address     (phase_address[5:0])
  );

  stw_mapper #(
    .TAPS (TAPS)
  ) u_mapper1 (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .load              (map_load[1]),
    .load_sensor       (map_load_sensor),
    .advance           (map_advance[1]),
    .step_two          (map_step_two[1]),
    .take_other        (1'b0),
    .start_states      (map_state),
    .other_state       (one_step_state[0]),
    .one_step_state    (one_step_state[1]),
    .pipe_enable       (line_active),
    .column_valid      (column_valid),
    .low_index         (low_index[25:13]),
    .phase_read_enable (phase_read_enable[1]),
    .phase_address     (phase_address[11:6])
  );

  // WINDOW BANKS
  logic [43:0]  next_words;
  logic [767:0] window_pixels;

  for (genvar sensor = 0; sensor < 4; sensor++) begin : gen_window
    stw_window #(
      .TAPS   (TAPS),
      .SENSOR (2'(sensor))
    ) u_window (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .line_start     (line_start),
      .start_index    (map_state[192*sensor+36 +: 12]),
      .position_valid (position_valid),
      .lane_sensor    (lane_sensor),
      .lane_low_word  ({low_index[25:15], low_index[12:2]}),
      .read_enable    (store_read_enable[sensor]),
      .read_address   (store_read_address[8*sensor +: 8]),
      .read_data      (store_read_data[48*sensor +: 48]),
      .next_word      (next_words[11*sensor +: 11]),
      .pixels         (window_pixels[192*sensor +: 192])
    );
  end

  // LANES
  logic [11:0] lane_value [2];

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    logic [12*TAPS-1:0] taps;

    stw_tap_select #(
      .TAPS (TAPS)
    ) u_tap_select (
      .clock          (clock),
      .reset_n        (reset_n),
      .scan_en        (scan_en),
      .enable         (line_active),
      .position_valid (position_valid),
      .sensor         (lane_sensor[2*lane +: 2]),
      .low_index      (low_index[13*lane +: 13]),
      .next_words     (next_words),
      .window_pixels  (window_pixels),
      .underrun       (lane_underrun[lane]),
      .taps           (taps)
    );

    stw_fir #(
      .TAPS (TAPS)
    ) u_fir (
      .clock        (clock),
      .scan_en      (scan_en),
      .enable       (line_active),
      .taps         (taps),
      .coefficients (phase_coefficients[64*lane +: 64]),
      .value        (lane_value[lane])
    );
  end

  // BLEND
  stw_blend u_blend (
    .clock       (clock),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .enable      (line_active),
    .left_value  (lane_value[0]),
    .right_value (lane_value[1]),
    .seam        (blend_seam),
    .beat        (blend_beat),
    .sol         (blend_sol),
    .eol         (blend_eol),
    .alpha       (blend_alpha),
    .out_pixel   (out_pixel),
    .out_valid   (out_valid),
    .out_sol     (out_sol),
    .out_eol     (out_eol)
  );

endmodule
