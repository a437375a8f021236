// Sensor channels, row alignment, line stores, phase tables and memory BIST.
module stw_memory_side (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // SENSOR PORTS
  input  logic [47:0]  sensor_pixel,
  input  logic [3:0]   sensor_valid,
  input  logic [3:0]   sensor_sol,

  // LINE PATH
  output logic         line_start,
  input  logic         line_active,
  input  logic         line_reading,
  input  logic [3:0]   store_read_enable,
  input  logic [31:0]  store_read_address,
  output logic [191:0] store_read_data,
  input  logic [1:0]   phase_read_enable,
  input  logic [11:0]  phase_address,
  output logic [127:0] phase_coefficients,

  // CONTROL
  input  logic         enable,
  input  logic [3:0]   stagger,
  input  logic [47:0]  offset,
  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [13:0]  bist_fail,
  output logic [3:0]   flag_short,
  output logic [3:0]   flag_long,
  output logic [3:0]   flag_missing,
  output logic [3:0]   flag_row_overrun,
  output logic         flag_line_overrun,

  // TABLE ACCESS
  input  logic         table_request,
  input  logic         table_select,
  input  logic         table_write,
  input  logic [5:0]   table_address,
  input  logic [63:0]  table_write_data,
  output logic [63:0]  table_read_data
);

  // ALIGNMENT SIGNALS
  logic [3:0]    sol_event;
  logic          window_opening;
  logic          claim_busy;
  logic [7:0]    claim_buffer;
  logic [7:0]    read_buffer;
  logic [11:0]   buffer_complete;
  logic [11:0]   buffer_taken;
  logic [131:0]  buffer_count;
  logic [7:0]    current_buffer;
  logic [3:0]    current_stored;
  logic [7:0]    previous_buffer;
  logic [3:0]    previous_stored;

  // WRITE PORTS
  logic [3:0]    write_enable;
  logic [7:0]    write_buffer;
  logic [31:0]   write_address;
  logic [191:0]  write_data;

  // BIST PORTS
  logic          bist_select;
  logic [4:0]    bist_enable;
  logic          bist_write;
  logic [7:0]    bist_address;
  logic          bist_data;
  logic          bist_expect;
  logic [11:0]   store_mismatch;
  logic [1:0]    table_mismatch;

  // SENSOR CHANNELS
  stw_sensor_in u_sensor0 (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pixel_in         (sensor_pixel[11:0]),
    .valid_in         (sensor_valid[0]),
    .sol_in           (sensor_sol[0]),
    .offset           (offset[11:0]),
    .sol_event        (sol_event[0]),
    .window_opening   (window_opening),
    .claim_busy       (claim_busy),
    .claim_buffer     (claim_buffer[1:0]),
    .buffer_complete  (buffer_complete[2:0]),
    .buffer_taken     (buffer_taken[2:0]),
    .buffer_count     (buffer_count[32:0]),
    .current_buffer   (current_buffer[1:0]),
    .current_stored   (current_stored[0]),
    .previous_buffer  (previous_buffer[1:0]),
    .previous_stored  (previous_stored[0]),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .write_enable     (write_enable[0]),
    .write_buffer     (write_buffer[1:0]),
    .write_address    (write_address[7:0]),
    .write_data       (write_data[47:0]),
    .flag_short       (flag_short[0]),
    .flag_long        (flag_long[0]),
    .flag_row_overrun (flag_row_overrun[0])
  );

  stw_sensor_in u_sensor1 (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pixel_in         (sensor_pixel[23:12]),
    .valid_in         (sensor_valid[1]),
    .sol_in           (sensor_sol[1]),
    .offset           (offset[23:12]),
    .sol_event        (sol_event[1]),
    .window_opening   (window_opening),
    .claim_busy       (claim_busy),
    .claim_buffer     (claim_buffer[3:2]),
    .buffer_complete  (buffer_complete[5:3]),
    .buffer_taken     (buffer_taken[5:3]),
    .buffer_count     (buffer_count[65:33]),
    .current_buffer   (current_buffer[3:2]),
    .current_stored   (current_stored[1]),
    .previous_buffer  (previous_buffer[3:2]),
    .previous_stored  (previous_stored[1]),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .write_enable     (write_enable[1]),
    .write_buffer     (write_buffer[3:2]),
    .write_address    (write_address[15:8]),
    .write_data       (write_data[95:48]),
    .flag_short       (flag_short[1]),
    .flag_long        (flag_long[1]),
    .flag_row_overrun (flag_row_overrun[1])
  );

  stw_sensor_in u_sensor2 (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pixel_in         (sensor_pixel[35:24]),
    .valid_in         (sensor_valid[2]),
    .sol_in           (sensor_sol[2]),
    .offset           (offset[35:24]),
    .sol_event        (sol_event[2]),
    .window_opening   (window_opening),
    .claim_busy       (claim_busy),
    .claim_buffer     (claim_buffer[5:4]),
    .buffer_complete  (buffer_complete[8:6]),
    .buffer_taken     (buffer_taken[8:6]),
    .buffer_count     (buffer_count[98:66]),
    .current_buffer   (current_buffer[5:4]),
    .current_stored   (current_stored[2]),
    .previous_buffer  (previous_buffer[5:4]),
    .previous_stored  (previous_stored[2]),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .write_enable     (write_enable[2]),
    .write_buffer     (write_buffer[5:4]),
    .write_address    (write_address[23:16]),
    .write_data       (write_data[143:96]),
    .flag_short       (flag_short[2]),
    .flag_long        (flag_long[2]),
    .flag_row_overrun (flag_row_overrun[2])
  );

  stw_sensor_in u_sensor3 (
    .clock            (clock),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .pixel_in         (sensor_pixel[47:36]),
    .valid_in         (sensor_valid[3]),
    .sol_in           (sensor_sol[3]),
    .offset           (offset[47:36]),
    .sol_event        (sol_event[3]),
    .window_opening   (window_opening),
    .claim_busy       (claim_busy),
    .claim_buffer     (claim_buffer[7:6]),
    .buffer_complete  (buffer_complete[11:9]),
    .buffer_taken     (buffer_taken[11:9]),
    .buffer_count     (buffer_count[131:99]),
    .current_buffer   (current_buffer[7:6]),
    .current_stored   (current_stored[3]),
    .previous_buffer  (previous_buffer[7:6]),
    .previous_stored  (previous_stored[3]),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .write_enable     (write_enable[3]),
    .write_buffer     (write_buffer[7:6]),
    .write_address    (write_address[31:24]),
    .write_data       (write_data[191:144]),
    .flag_short       (flag_short[3]),
    .flag_long        (flag_long[3]),
    .flag_row_overrun (flag_row_overrun[3])
  );

  // ROW ALIGNMENT
  stw_row_align u_row_align (
    .clock             (clock),
    .reset_n           (reset_n),
    .sol_event         (sol_event),
    .window_opening    (window_opening),
    .buffer_complete   (buffer_complete),
    .buffer_taken      (buffer_taken),
    .current_buffer    (current_buffer),
    .current_stored    (current_stored),
    .previous_buffer   (previous_buffer),
    .previous_stored   (previous_stored),
    .invalidate        (bist_start),
    .claim_busy        (claim_busy),
    .claim_buffer      (claim_buffer),
    .enable            (enable),
    .stagger           (stagger),
    .line_reading      (line_reading),
    .line_start        (line_start),
    .read_buffer       (read_buffer),
    .flag_missing      (flag_missing),
    .flag_line_overrun (flag_line_overrun)
  );

  // LINE STORES
  stw_line_store u_store0 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable[0]),
    .write_buffer    (write_buffer[1:0]),
    .write_address   (write_address[7:0]),
    .write_data      (write_data[47:0]),
    .read_buffer     (read_buffer[1:0]),
    .buffer_count    (buffer_count[32:0]),
    .read_enable     (store_read_enable[0]),
    .read_address    (store_read_address[7:0]),
    .read_data       (store_read_data[47:0]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (store_mismatch[2:0])
  );

  stw_line_store u_store1 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable[1]),
    .write_buffer    (write_buffer[3:2]),
    .write_address   (write_address[15:8]),
    .write_data      (write_data[95:48]),
    .read_buffer     (read_buffer[3:2]),
    .buffer_count    (buffer_count[65:33]),
    .read_enable     (store_read_enable[1]),
    .read_address    (store_read_address[15:8]),
    .read_data       (store_read_data[95:48]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (store_mismatch[5:3])
  );

  stw_line_store u_store2 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable[2]),
    .write_buffer    (write_buffer[5:4]),
    .write_address   (write_address[23:16]),
    .write_data      (write_data[143:96]),
    .read_buffer     (read_buffer[5:4]),
    .buffer_count    (buffer_count[98:66]),
    .read_enable     (store_read_enable[2]),
    .read_address    (store_read_address[23:16]),
    .read_data       (store_read_data[143:96]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[2]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (store_mismatch[8:6])
  );

  stw_line_store u_store3 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .write_enable    (write_enable[3]),
    .write_buffer    (write_buffer[7:6]),
    .write_address   (write_address[31:24]),
    .write_data      (write_data[191:144]),
    .read_buffer     (read_buffer[7:6]),
    .buffer_count    (buffer_count[131:99]),
    .read_enable     (store_read_enable[3]),
    .read_address    (store_read_address[31:24]),
    .read_data       (store_read_data[191:144]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[3]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (store_mismatch[11:9])
  );

  // PHASE TABLES
  stw_phase_table u_phase0 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .line_active     (line_active),
    .read_enable     (phase_read_enable[0]),
    .read_address    (phase_address[5:0]),
    .request         (table_request & ~table_select),
    .write           (table_write),
    .request_address (table_address),
    .write_data      (table_write_data),
    .read_data       (phase_coefficients[63:0]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[4]),
    .bist_write      (bist_write),
    .bist_address    (bist_address[5:0]),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (table_mismatch[0])
  );

  stw_phase_table u_phase1 (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .line_active     (line_active),
    .read_enable     (phase_read_enable[1]),
    .read_address    (phase_address[11:6]),
    .request         (table_request & table_select),
    .write           (table_write),
    .request_address (table_address),
    .write_data      (table_write_data),
    .read_data       (phase_coefficients[127:64]),
    .functional_mask (bist_busy),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable[4]),
    .bist_write      (bist_write),
    .bist_address    (bist_address[5:0]),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_mismatch   (table_mismatch[1])
  );

  // TABLE READ DATA
  logic [1:0] table_select_delay;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_select_delay <= '0;
    end else begin
      table_select_delay <= {table_select_delay[0], table_select};
    end
  end

  assign table_read_data = table_select_delay[1] ? phase_coefficients[127:64] : phase_coefficients[63:0];

  // MEMORY BIST
  stw_mbist u_mbist (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_select    (bist_select),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .store_mismatch (store_mismatch),
    .table_mismatch (table_mismatch)
  );

endmodule
