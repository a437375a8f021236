// Register file on pclk, carrying out the words that the ring node hands over.
module stw_regs (
  input  logic         pclk,
  input  logic         reset_n,
  input  logic         scan_en,

  // HANDSHAKE
  input  logic         request,            // synchronized into pclk
  input  logic         request_write,
  input  logic [15:0]  request_address,
  input  logic [63:0]  request_data,
  output logic         acknowledge,
  output logic [2:0]   response_status,
  output logic [63:0]  response_data,

  // ENGINE
  output logic         enable,
  output logic [3:0]   stagger,
  output logic [35:0]  seam_start,
  output logic [20:0]  seam_width,
  output logic [26:0]  seam_step,
  output logic [767:0] map_state,
  output logic [47:0]  offset,             // sensor s in [12s+11:12s]
  input  logic         line_start,
  input  logic         line_active,
  input  logic         line_done,

  // BIST
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [13:0]  bist_fail,

  // FLAG EVENTS
  input  logic         window_underrun,
  input  logic         flag_line_overrun,
  input  logic [3:0]   flag_row_overrun,
  input  logic [3:0]   flag_short,
  input  logic [3:0]   flag_long,
  input  logic [3:0]   flag_missing,

  // PHASE TABLES
  output logic         table_request,
  output logic         table_select,
  output logic         table_write,
  output logic [5:0]   table_address,
  output logic [63:0]  table_write_data,
  input  logic [63:0]  table_read_data
);

  localparam logic [2:0] STATUS_DONE = 3'h0;
  localparam logic [2:0] STATUS_REFUSED = 3'h1;
  localparam logic [2:0] STATUS_NO_REGISTER = 3'h3;
  localparam logic [2:0] STATUS_BAD_VALUE = 3'h5;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_FLAGS = 16'h0002;
  localparam logic [15:0] ADDRESS_STAGGER = 16'h0003;
  localparam logic [15:0] ADDRESS_SEAM = 16'h0004;
  localparam logic [15:0] ADDRESS_BIST_CONTROL = 16'h0008;
  localparam logic [15:0] ADDRESS_BIST_STATUS = 16'h0009;
  localparam logic [15:0] ADDRESS_LINE_COUNT = 16'h000A;
  localparam logic [15:0] ADDRESS_OFFSET = 16'h000B;
  localparam logic [11:0] PAGE_MAP = 12'h001;        // 0x0010 to 0x001F
  localparam logic [9:0]  PAGE_PHASE0 = 10'h004;     // 0x0100 to 0x013F
  localparam logic [9:0]  PAGE_PHASE1 = 10'h008;     // 0x0200 to 0x023F

  localparam logic [5:0]  LAST_TABLE_WORD = 6'd63;
  localparam logic [6:0]  MAX_SEAM_WIDTH = 7'd64;

  typedef enum logic [2:0] {
    FILL_FIRST,
    FILL_SECOND,
    WAIT_LOW,
    READY,
    TABLE_ISSUE,
    TABLE_WAIT,
    TABLE_CAPTURE,
    ACKNOWLEDGED
  } state_t;

  state_t state;

  logic        idle;
  logic [1:0]  table_loaded;
  logic [2:0]  flag_engine;              // refused, underrun, line_overrun
  logic [15:0] flag_sensor;              // row_overrun, short, long, missing
  logic [15:0] line_count;

  // ADDRESS DECODE

  logic [15:0] address;
  logic        hit_control;
  logic        hit_status;
  logic        hit_flags;
  logic        hit_stagger;
  logic [2:0]  hit_seam;
  logic        hit_bist_control;
  logic        hit_bist_status;
  logic        hit_line_count;
  logic        hit_offset;
  logic        hit_map;
  logic        hit_phase;
  logic        table_lane;

  assign address = request_address;
  assign hit_control = address == ADDRESS_CONTROL;
  assign hit_status = address == ADDRESS_STATUS;
  assign hit_flags = address == ADDRESS_FLAGS;
  assign hit_stagger = address == ADDRESS_STAGGER;
  assign hit_bist_control = address == ADDRESS_BIST_CONTROL;
  assign hit_bist_status = address == ADDRESS_BIST_STATUS;
  assign hit_line_count = address == ADDRESS_LINE_COUNT;
  assign hit_offset = address == ADDRESS_OFFSET;
  assign hit_map = address[15:4] == PAGE_MAP;
  assign hit_phase = address[15:6] == PAGE_PHASE0 || address[15:6] == PAGE_PHASE1;
  assign table_lane = address[9];

  for (genvar seam = 0; seam < 3; seam++) begin : g_seam_hit
    assign hit_seam[seam] = address == ADDRESS_SEAM + 16'(seam);
  end

  // ACCESS CHECKS

  logic       take;
  logic       known;
  logic       read_only;
  logic       needs_idle;
  logic       engine_free;
  logic       start_bist;
  logic       set_enable;
  logic [6:0] width_value;
  logic       seam_value_bad;
  logic [2:0] word_status;
  logic       accepted;
  logic       refused;

  assign take = state == READY && request;
  assign known = hit_control || hit_status || hit_flags || hit_stagger || |hit_seam
              || hit_bist_control || hit_bist_status || hit_line_count || hit_offset || hit_map
              || hit_phase;
  assign read_only = hit_status || hit_bist_status || hit_line_count;
  assign needs_idle = hit_phase || (request_write && (hit_stagger || |hit_seam || hit_offset || hit_map));
  assign engine_free = idle && !bist_busy;
  assign start_bist = request_write && hit_bist_control && request_data[0];
  assign set_enable = request_write && hit_control && request_data[0];

  assign width_value = request_data[22:16];
  assign seam_value_bad = request_data[0] || width_value[0] || width_value == 7'd0
                       || width_value > MAX_SEAM_WIDTH;

  always_comb begin
    if (!known || (request_write && read_only)) begin
      word_status = STATUS_NO_REGISTER;
    end else if ((needs_idle || start_bist) && !engine_free) begin
      word_status = STATUS_REFUSED;
    end else if (set_enable && !(table_loaded == 2'b11 && !bist_busy)) begin
      word_status = STATUS_REFUSED;
    end else if (request_write && |hit_seam && seam_value_bad) begin
      word_status = STATUS_BAD_VALUE;
    end else begin
      word_status = STATUS_DONE;
    end
  end

  assign accepted = take && word_status == STATUS_DONE;
  assign refused = take && (word_status == STATUS_REFUSED || word_status == STATUS_BAD_VALUE);

  // HANDSHAKE
  // The synchronizer reads low for two cycles after reset whatever the ring drives, so the
  // request is watched for low only once it has filled.

  logic table_read;

  assign table_read = accepted && hit_phase && !request_write;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      state <= FILL_FIRST;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        FILL_FIRST: begin
          state <= FILL_SECOND;
        end
        FILL_SECOND: begin
          state <= WAIT_LOW;
        end
        WAIT_LOW: begin
          if (!request) begin
            state <= READY;
          end
        end
        READY: begin
          if (table_read) begin
            state <= TABLE_ISSUE;
          end else if (take) begin
            state <= ACKNOWLEDGED;
            acknowledge <= 1'b1;
          end
        end
        TABLE_ISSUE: begin
          state <= TABLE_WAIT;
        end
        TABLE_WAIT: begin
          state <= TABLE_CAPTURE;
        end
        TABLE_CAPTURE: begin
          state <= ACKNOWLEDGED;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request) begin
            state <= READY;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ DATA

  logic [63:0] read_value;
  logic [77:0] seam_words;
  logic [25:0] seam_read;

  assign seam_read = hit_seam[0] ? seam_words[25:0]
                   : hit_seam[1] ? seam_words[51:26]
                   : seam_words[77:52];

  always_comb begin
    read_value = '0;
    if (hit_control) begin
      read_value[0] = enable;
    end else if (hit_status) begin
      read_value[5:0] = {bist_done, bist_busy, table_loaded, line_active, idle};
    end else if (hit_flags) begin
      read_value[19:0] = {flag_sensor, 1'b0, flag_engine};
    end else if (hit_stagger) begin
      read_value[3:0] = stagger;
    end else if (hit_bist_status) begin
      read_value[29:0] = {bist_fail, 14'd0, bist_done, bist_busy};
    end else if (hit_line_count) begin
      read_value[15:0] = line_count;
    end else if (hit_offset) begin
      read_value[11:0] = offset[11:0];
      read_value[27:16] = offset[23:12];
      read_value[43:32] = offset[35:24];
      read_value[59:48] = offset[47:36];
    end else if (hit_map) begin
      read_value[47:0] = map_state[48*address[3:0] +: 48];
    end else if (|hit_seam) begin
      read_value[11:0] = {seam_read[25:15], 1'b0};
      read_value[22:16] = {seam_read[14:9], 1'b0};
      read_value[40:32] = seam_read[8:0];
    end
  end

  // RESPONSE AND TABLE ACCESS
  // One register holds the write data of a table write and the read data of a read. The ring node
  // takes it back only for a read.

  logic        word_enable;
  logic        word_clock;
  logic [63:0] word_data;

  assign word_enable = take || state == TABLE_CAPTURE;

  stw_clock_gate u_word_gate (
    .clock       (pclk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    table_select <= table_lane;
    table_write <= request_write;
    table_address <= address[5:0];
    if (state == TABLE_CAPTURE) begin
      word_data <= table_read_data;
    end else if (request_write) begin
      word_data <= request_data;
    end else begin
      word_data <= read_value;
    end
  end

  always_ff @(posedge pclk) begin
    if (take) begin
      response_status <= word_status;
    end
  end

  assign response_data = word_data;
  assign table_write_data = word_data;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      table_request <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      table_request <= accepted && hit_phase;
      bist_start <= accepted && start_bist;
    end
  end

  // CONTROL AND STATUS

  assign idle = !enable && !line_start && !line_active;

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (accepted && request_write && hit_control) begin
      enable <= request_data[0];
    end
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      table_loaded <= '0;
    end else if (accepted && start_bist) begin
      table_loaded <= '0;
    end else if (accepted && request_write && hit_phase && address[5:0] == LAST_TABLE_WORD) begin
      table_loaded[table_lane] <= 1'b1;
    end
  end

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      line_count <= '0;
    end else if (line_done) begin
      line_count <= line_count + 16'd1;
    end
  end

  // FLAGS
  // An event in the cycle of a clearing write sets its bit, so that no event is lost.

  logic        clear_flags;
  logic [2:0]  engine_events;
  logic [15:0] sensor_events;

  assign clear_flags = accepted && request_write && hit_flags;
  assign engine_events = {flag_line_overrun, window_underrun, refused};
  assign sensor_events = {flag_missing, flag_long, flag_short, flag_row_overrun};

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      flag_engine <= '0;
      flag_sensor <= '0;
    end else if (clear_flags) begin
      flag_engine <= (flag_engine & ~request_data[2:0]) | engine_events;
      flag_sensor <= (flag_sensor & ~request_data[19:4]) | sensor_events;
    end else begin
      flag_engine <= flag_engine | engine_events;
      flag_sensor <= flag_sensor | sensor_events;
    end
  end

  // CONFIGURATION
  // Every configuration register has its own clock gate, opened by an accepted write to it. The
  // gates also open during reset, because a simulation that starts with the reset already low
  // sees no reset edge, and the registers would keep their start values.

  logic config_write;
  logic stagger_clock;

  assign config_write = accepted && request_write;

  stw_clock_gate u_stagger_gate (
    .clock       (pclk),
    .enable      (!reset_n || (config_write && hit_stagger)),
    .test_enable (scan_en),
    .gated_clock (stagger_clock)
  );

  always_ff @(posedge stagger_clock or negedge reset_n) begin
    if (!reset_n) begin
      stagger <= 4'h5;
    end else begin
      stagger <= request_data[3:0];
    end
  end

  // Seams keep start and width without their low bit, which the value check holds at zero.
  for (genvar seam = 0; seam < 3; seam++) begin : g_seam
    localparam logic [25:0] SEAM_RESET = {11'((960 * (seam + 1)) >> 1), 6'd32, 9'd4};

    logic        seam_clock;
    logic [25:0] seam_word;

    stw_clock_gate u_gate (
      .clock       (pclk),
      .enable      (!reset_n || (config_write && hit_seam[seam])),
      .test_enable (scan_en),
      .gated_clock (seam_clock)
    );

    always_ff @(posedge seam_clock or negedge reset_n) begin
      if (!reset_n) begin
        seam_word <= SEAM_RESET;
      end else begin
        seam_word <= {request_data[11:1], request_data[22:17], request_data[40:32]};
      end
    end

    assign seam_words[26*seam +: 26] = seam_word;
    assign seam_start[12*seam +: 12] = {seam_word[25:15], 1'b0};
    assign seam_width[7*seam +: 7] = {seam_word[14:9], 1'b0};
    assign seam_step[9*seam +: 9] = seam_word[8:0];
  end

  for (genvar word = 0; word < 16; word++) begin : g_map
    localparam logic [47:0] MAP_RESET = word % 4 == 1 ? 48'h0010_0000_0000 : 48'h0;

    logic        map_clock;
    logic [47:0] map_word;

    stw_clock_gate u_gate (
      .clock       (pclk),
      .enable      (!reset_n || (config_write && hit_map && address[3:0] == 4'(word))),
      .test_enable (scan_en),
      .gated_clock (map_clock)
    );

    always_ff @(posedge map_clock or negedge reset_n) begin
      if (!reset_n) begin
        map_word <= MAP_RESET;
      end else begin
        map_word <= request_data[47:0];
      end
    end

    assign map_state[48*word +: 48] = map_word;
  end

  // OFFSETS
  // The offsets load through an enable on pclk instead of a clock gate of their own, because they
  // are added to the routed layout on leaves of the existing clock tree.

  always_ff @(posedge pclk or negedge reset_n) begin
    if (!reset_n) begin
      offset <= '0;
    end else if (config_write && hit_offset) begin
      offset <= {request_data[59:48], request_data[43:32], request_data[27:16], request_data[11:0]};
    end
  end

endmodule
