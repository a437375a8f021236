// Arjuno-STW stitching and distortion-correction engine.
module stw #(
  parameter int TAPS = 6
) (
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic [47:0] sensor_pixel,
  input  logic [3:0]  sensor_valid,
  input  logic [3:0]  sensor_sol,
  output logic [23:0] out_pixel,
  output logic        out_valid,
  output logic        out_sol,
  output logic        out_eol,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // RESETS

  logic prst_sync_n;
  logic rrst_sync_n;

  stw_reset_sync u_prst_sync (
    .clock       (pclk),
    .reset_n_in  (prst_n),
    .test_mode   (test_mode),
    .reset_n_out (prst_sync_n)
  );

  stw_reset_sync u_rrst_sync (
    .clock       (rclk),
    .reset_n_in  (rrst_n),
    .test_mode   (test_mode),
    .reset_n_out (rrst_sync_n)
  );

  // The ring node must see the pclk reset, so a pclk flop that the reset sets feeds the
  // synchronizer. The reset itself then reaches only its own flops, and the flop holds the level
  // one cycle past the release.
  logic pclk_reset_level;
  logic pclk_in_reset;

  always_ff @(posedge pclk or negedge prst_sync_n) begin
    if (!prst_sync_n) begin
      pclk_reset_level <= 1'b1;
    end else begin
      pclk_reset_level <= 1'b0;
    end
  end

  stw_sync u_sync_pclk_reset (
    .clock    (rclk),
    .reset_n  (rrst_sync_n),
    .data_in  (pclk_reset_level),
    .data_out (pclk_in_reset)
  );

  // RING HANDSHAKE

  logic        request;
  logic        request_pclk;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic        acknowledge;
  logic        acknowledge_rclk;
  logic [2:0]  response_status;
  logic [63:0] response_data;

  stw_sync u_sync_request (
    .clock    (pclk),
    .reset_n  (prst_sync_n),
    .data_in  (request),
    .data_out (request_pclk)
  );

  stw_sync u_sync_acknowledge (
    .clock    (rclk),
    .reset_n  (rrst_sync_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_rclk)
  );

  stw_ring u_ring (
    .rclk            (rclk),
    .reset_n         (rrst_sync_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_in_valid   (ring_in_valid),
    .ring_out        (ring_out),
    .ring_out_valid  (ring_out_valid),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_rclk),
    .response_status (response_status),
    .response_data   (response_data),
    .pclk_in_reset   (pclk_in_reset)
  );

  // CONTROL

  logic         enable;
  logic [3:0]   stagger;
  logic [35:0]  seam_start;
  logic [20:0]  seam_width;
  logic [26:0]  seam_step;
  logic [767:0] map_state;
  logic [47:0]  offset;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [13:0]  bist_fail;
  logic [3:0]   flag_short;
  logic [3:0]   flag_long;
  logic [3:0]   flag_missing;
  logic [3:0]   flag_row_overrun;
  logic         flag_line_overrun;
  logic         table_request;
  logic         table_select;
  logic         table_write;
  logic [5:0]   table_address;
  logic [63:0]  table_write_data;
  logic [63:0]  table_read_data;

  // LINE SIGNALS

  logic         line_start;
  logic         line_active;
  logic         line_reading;
  logic         line_done;
  logic         window_underrun;
  logic [3:0]   store_read_enable;
  logic [31:0]  store_read_address;
  logic [191:0] store_read_data;
  logic [1:0]   phase_read_enable;
  logic [11:0]  phase_address;
  logic [127:0] phase_coefficients;

  stw_regs u_regs (
    .pclk              (pclk),
    .reset_n           (prst_sync_n),
    .scan_en           (scan_en),
    .request           (request_pclk),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_status   (response_status),
    .response_data     (response_data),
    .enable            (enable),
    .stagger           (stagger),
    .seam_start        (seam_start),
    .seam_width        (seam_width),
    .seam_step         (seam_step),
    .map_state         (map_state),
    .offset            (offset),
    .line_start        (line_start),
    .line_active       (line_active),
    .line_done         (line_done),
    .bist_start        (bist_start),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .window_underrun   (window_underrun),
    .flag_line_overrun (flag_line_overrun),
    .flag_row_overrun  (flag_row_overrun),
    .flag_short        (flag_short),
    .flag_long         (flag_long),
    .flag_missing      (flag_missing),
    .table_request     (table_request),
    .table_select      (table_select),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_read_data   (table_read_data)
  );

  // LINE PATH

  stw_line_path #(
    .TAPS (TAPS)
  ) u_line_path (
    .clock              (pclk),
    .reset_n            (prst_sync_n),
    .scan_en            (scan_en),
    .seam_start         (seam_start),
    .seam_width         (seam_width),
    .seam_step          (seam_step),
    .map_state          (map_state),
    .line_start         (line_start),
    .line_active        (line_active),
    .line_reading       (line_reading),
    .line_done          (line_done),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .phase_read_enable  (phase_read_enable),
    .phase_address      (phase_address),
    .phase_coefficients (phase_coefficients),
    .window_underrun    (window_underrun),
    .out_pixel          (out_pixel),
    .out_valid          (out_valid),
    .out_sol            (out_sol),
    .out_eol            (out_eol)
  );

  // MEMORY SIDE

  stw_memory_side u_memory_side (
    .clock              (pclk),
    .reset_n            (prst_sync_n),
    .scan_en            (scan_en),
    .sensor_pixel       (sensor_pixel),
    .sensor_valid       (sensor_valid),
    .sensor_sol         (sensor_sol),
    .line_start         (line_start),
    .line_active        (line_active),
    .line_reading       (line_reading),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .phase_read_enable  (phase_read_enable),
    .phase_address      (phase_address),
    .phase_coefficients (phase_coefficients),
    .enable             (enable),
    .stagger            (stagger),
    .offset             (offset),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .flag_short         (flag_short),
    .flag_long          (flag_long),
    .flag_missing       (flag_missing),
    .flag_row_overrun   (flag_row_overrun),
    .flag_line_overrun  (flag_line_overrun),
    .table_request      (table_request),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data)
  );

  // SCAN
  // Scan insertion after the floorplan drives the chain outputs and reads scan_in.
  assign scan_out = '0;

endmodule
