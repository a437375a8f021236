`timescale 1ns/1ps

// Task API for the runs in this file and in stw_control_runs.svh
//
//   Ring         ring_access(write, address, words, status, data) makes one
//                  request through the host. ring_write(address, data, status)
//                  and ring_read(address, data, status) check against expected
//                  values, ring_fetch(address, data) expects done.
//                  ring_packet(bytes, response) sends any answered packet and
//                  returns the answer. Call the host's request tasks only
//                  through these, because each direct call is expanded at its
//                  site and 26 of them made the bench take 18 minutes to
//                  compile at -O1.
//   Resets       prst_n and rrst_n are plain variables of this module, driven from
//                time 0. power_on() runs before every run and arms the monitor.
//                reset_both() holds both for 200 ns and waits until the ring
//                node takes requests again. test_mode is a plain variable too.
//   Probe        probe_first = N starts a four-pixel row on edge N + s for each
//                sensor s, to show the edge from which pclk samples after a reset.
//   Cases        load_case("normal") reads tests/cases/normal/*.hex. A case is split
//                into segments 0 to 15, each with its own rows, registers and lines.
//   Sensors      configure(segment) writes the segment's registers and expects done.
//                play(segment) drives the segment's rows and returns after the last
//                pixel. Its first row starts at cycle segment_base[segment].
//                stop_sensors() drops whatever play() still has to send.
//   Monitor      Checks framing, idle zeros, scan_out and, for queued lines, every
//                beat, in every pclk cycle from the power-on reset on. The outputs
//                behind a reset port are checked from 1 ns after every fall.
//                expect_lines(segment) queues the segment's lines.
//                wait_lines(limit) waits until every queued line has ended.
//                flush_lines() forgets queued lines, for a line cut by prst_n.
//                free_lines = 1 accepts lines that nothing queued, framed by the
//                  seams in free_seams, with their data unchecked.
//                check_segment(segment) reads FLAGS and LINE_COUNT against the
//                  case, then clears FLAGS.
//   Verdict      fail(message) counts a mismatch. finish() prints the verdict.
//   Time         cycle counts pclk rising edges. The monitor and the sensor driver
//                work on the falling edge, so a pixel driven after edge N is
//                sampled on edge N + 1.

module stw_tb;

  // LIMITS
  localparam int EVENT_MAX = 2048;
  localparam int PIXEL_MAX = 1 << 19;
  localparam int CONFIG_MAX = 4096;
  localparam int LINE_MAX = 96;
  localparam int BEATS = 1952;
  localparam int BEAT_MAX = LINE_MAX * BEATS;
  localparam int SEGMENT_MAX = 16;
  localparam int PRINT_MAX = 40;                // messages printed in full
  localparam int BEAT_PRINT_MAX = 8;
  localparam int LATENCY_MAX = 2072;

  // REGISTERS
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0001;
  localparam logic [15:0] FLAGS = 16'h0002;
  localparam logic [15:0] STAGGER = 16'h0003;
  localparam logic [15:0] SEAM0 = 16'h0004;
  localparam logic [15:0] BIST_CONTROL = 16'h0008;
  localparam logic [15:0] BIST_STATUS = 16'h0009;
  localparam logic [15:0] LINE_COUNT = 16'h000A;
  localparam logic [15:0] OFFSET = 16'h000B;
  localparam logic [15:0] MAP = 16'h0010;
  localparam logic [15:0] PHASE0 = 16'h0100;
  localparam logic [15:0] PHASE1 = 16'h0200;

  localparam logic [7:0] DONE = 8'h00;
  localparam logic [7:0] REFUSED = 8'h01;
  localparam logic [7:0] IN_RESET = 8'h02;
  localparam logic [7:0] NO_REGISTER = 8'h03;
  localparam logic [7:0] BAD_PACKET = 8'h04;
  localparam logic [7:0] BAD_VALUE = 8'h05;

  // CLOCKS
  real pclk_period;
  real rclk_period = 40.0;
  logic pclk = 1'b0;
  logic rclk = 1'b0;

  // Each edge is placed at its own multiple of the half period. A repeated half-period
  // delay is rounded to the 1 ps precision every time, so at 6.667 ns the clock would
  // run at 6.668 ns and drift from the cycle arithmetic of the aimed ring writes.
  initial begin
    if (!$value$plusargs("period_ns=%f", pclk_period))
      pclk_period = 7.5;
    for (longint half = 1; ; half++) begin
      #(half * pclk_period / 2.0 - $realtime);
      pclk = ~pclk;
    end
  end

  // The ring clock starts off the pixel clock's edges so that the two never
  // coincide in the first cycles.
  initial begin
    #1.3;
    forever #(rclk_period / 2.0) rclk = ~rclk;
  end

  // PORTS
  logic prst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic [47:0] sensor_pixel;
  logic [3:0] sensor_valid;
  logic [3:0] sensor_sol;
  logic [23:0] out_pixel;
  logic out_valid;
  logic out_sol;
  logic out_eol;
  logic [7:0] ring_in;
  logic ring_in_valid;
  logic [7:0] ring_out;
  logic ring_out_valid;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  bit monitor_armed = 1'b0;                     // set once the power-on reset has acted

  logic [11:0] drive_pixel [4];
  logic drive_valid [4];
  logic drive_sol [4];

  initial
    for (int s = 0; s < 4; s++) begin
      drive_pixel[s] = '0;
      drive_valid[s] = 1'b0;
      drive_sol[s] = 1'b0;
    end

  logic [3:0] probe_valid = '0;                 // release probe, below the sensor driver
  logic [3:0] probe_sol = '0;

  assign sensor_pixel = {drive_pixel[3], drive_pixel[2], drive_pixel[1], drive_pixel[0]};
  assign sensor_valid = {drive_valid[3], drive_valid[2], drive_valid[1], drive_valid[0]} | probe_valid;
  assign sensor_sol = {drive_sol[3], drive_sol[2], drive_sol[1], drive_sol[0]} | probe_sol;

  stw dut (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .sensor_pixel   (sensor_pixel),
    .sensor_valid   (sensor_valid),
    .sensor_sol     (sensor_sol),
    .out_pixel      (out_pixel),
    .out_valid      (out_valid),
    .out_sol        (out_sol),
    .out_eol        (out_eol),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // The host sees an idle ring until the power-on reset has acted.
  stw_ring_host host (
    .rclk           (rclk),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (monitor_armed ? ring_out : 8'h00),
    .ring_out_valid (monitor_armed & ring_out_valid)
  );

  // TIME
  int cycle = 0;

  always @(posedge pclk)
    cycle <= cycle + 1;

  // VERDICT
  int failures = 0;
  int printed = 0;
  string first_failure = "";
  string test_name = "";

  task automatic fail(input string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    if (printed < PRINT_MAX) begin
      printed++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  // Beat mismatches are counted apart and summed up per line, so that one
  // slipped line does not hide the messages that follow it.
  int beat_failures = 0;
  int beats_printed = 0;

  task automatic fail_beat(input string message);
    beat_failures++;
    if (first_failure == "")
      first_failure = message;
    if (beats_printed < BEAT_PRINT_MAX) begin
      beats_printed++;
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endtask

  int watchdog_limit = 400000;                  // pclk cycles for the whole run

  initial begin
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_limit));
    finish();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge pclk);
  endtask

  // RING ACCESS
  // Runs reach the host only through ring_access, which one process serves.
  // Each call of a host task is expanded in place, and calling the host from
  // every site made the bench take many minutes to compile.
  bit access_pending = 1'b0;
  int access_kind = 0;                          // 0 read, 1 write, 2 raw packet
  logic [15:0] access_address = '0;
  logic [63:0] access_words[$];
  logic [63:0] access_data = '0;
  logic [7:0] access_status = '0;
  logic [7:0] access_bytes[$];
  logic [7:0] access_response[$];

  initial
    forever begin
      wait (access_pending);
      access_data = '0;
      case (access_kind)
        0: host.read(access_address, access_data, access_status);
        1: host.write(access_address, access_words, access_status);
        default: host.request(access_bytes, access_response);
      endcase
      access_pending = 1'b0;
    end

  task automatic ring_packet(input logic [7:0] bytes[$], output logic [7:0] response[$]);
    wait (!access_pending);
    access_kind = 2;
    access_bytes = bytes;
    access_pending = 1'b1;
    wait (!access_pending);
    response = access_response;
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address,
                             input logic [63:0] words[$], output logic [7:0] status,
                             output logic [63:0] data);
    wait (!access_pending);
    access_kind = write ? 1 : 0;
    access_address = address;
    access_words = words;
    access_pending = 1'b1;
    wait (!access_pending);
    status = access_status;
    data = access_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] data,
                            input logic [7:0] expected);
    logic [63:0] words[$];
    logic [63:0] unused;
    logic [7:0] status;

    words.push_back(data);
    ring_access(1'b1, address, words, status, unused);
    if (status !== expected)
      fail($sformatf("write of 0x%016h to 0x%04h: status 0x%02h, expected 0x%02h",
                     data, address, status, expected));
  endtask

  task automatic ring_read(input logic [15:0] address, input logic [63:0] expected_data,
                           input logic [7:0] expected);
    logic [63:0] words[$];
    logic [63:0] data;
    logic [7:0] status;

    ring_access(1'b0, address, words, status, data);
    if (status !== expected)
      fail($sformatf("read of 0x%04h: status 0x%02h, expected 0x%02h", address, status, expected));
    else if (data !== expected_data)
      fail($sformatf("read of 0x%04h: 0x%016h, expected 0x%016h", address, data, expected_data));
  endtask

  task automatic ring_fetch(input logic [15:0] address, output logic [63:0] data);
    logic [63:0] words[$];
    logic [7:0] status;

    ring_access(1'b0, address, words, status, data);
    if (status !== DONE)
      fail($sformatf("read of 0x%04h: status 0x%02h", address, status));
  endtask

  // RESETS
  // The ring node takes two rclk cycles to leave reset and then needs
  // ring_in_valid low for one more, and it sees the pclk reset two rclk cycles
  // late, so the first request waits ten rclk cycles.
  task automatic reset_both();
    prst_n = 1'b0;
    rrst_n = 1'b0;
    #200;
    @(negedge pclk);
    prst_n = 1'b1;
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (10) @(negedge rclk);
  endtask

  // Registers that start random behind a stopped clock gate see no reset edge
  // when the reset port is low from time 0. Both resets are therefore released
  // long enough for their synchronizers to rise and then asserted again, so
  // that a falling edge reaches every register.
  task automatic power_on();
    #200;
    prst_n = 1'b1;
    rrst_n = 1'b1;
    #200;
    fork
      reset_both();
      begin
        wait_cycles(4);
        monitor_armed = 1'b1;
      end
    join
  endtask

  // CASE DATA
  logic [63:0] case_events [EVENT_MAX];
  logic [11:0] case_pixels [PIXEL_MAX];
  logic [63:0] case_config [CONFIG_MAX];
  logic [127:0] case_lines [LINE_MAX];
  logic [23:0] case_beats [BEAT_MAX];
  logic [63:0] case_checks [SEGMENT_MAX];
  logic [159:0] case_accesses [256];
  logic [31:0] case_counts [8];
  string case_name = "";

  int segment_base [SEGMENT_MAX];

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (case_counts[i])
      case_counts[i] = '0;
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "pixels.hex"}, case_pixels);
    $readmemh({folder, "config.hex"}, case_config);
    $readmemh({folder, "lines.hex"}, case_lines);
    $readmemh({folder, "beats.hex"}, case_beats);
    $readmemh({folder, "checks.hex"}, case_checks);
    $readmemh({folder, "accesses.hex"}, case_accesses);
    if (case_counts[0] == 0)
      fail($sformatf("case %s has no rows (counts.hex missing or empty)", name));
  endtask

  // Event word: [63:60] segment, [59:58] sensor, [57] start of line, [56:54]
  // cycles per pixel, [53:41] pixel count, [40:20] first cycle, [19:0] offset of
  // its first pixel in pixels.hex.
  function automatic int event_segment(input int index);
    return int'(case_events[index][63:60]);
  endfunction

  // REGISTER SET-UP
  // Config stream: a header [63:60] segment, [59:56] kind (1 write, 15 end),
  // [31:16] address, [15:0] word count, then the words.
  task automatic configure(input int segment);
    int index = 0;
    logic [63:0] header;
    logic [63:0] words[$];
    logic [63:0] unused;
    logic [7:0] status;

    while (index < CONFIG_MAX) begin
      header = case_config[index];
      if (header[59:56] == 4'hF)
        break;
      words.delete();
      for (int w = 0; w < int'(header[15:0]); w++)
        words.push_back(case_config[index + 1 + w]);
      if (int'(header[63:60]) == segment) begin
        ring_access(1'b1, header[31:16], words, status, unused);
        if (status !== DONE)
          fail($sformatf("set-up write to 0x%04h (%0d words): status 0x%02h",
                         header[31:16], words.size(), status));
      end
      index += 1 + int'(header[15:0]);
    end
  endtask

  // SENSOR DRIVER
  int sensor_queue [4][$];
  bit sensor_active [4];
  int sensor_next [4];                          // rising edge of the next pixel
  int sensor_left [4];
  int sensor_pace [4];
  int sensor_offset [4];
  bit sensor_first [4];
  int playing_segment = -1;
  bit playing = 1'b0;

  initial
    for (int s = 0; s < 4; s++) begin
      sensor_active[s] = 1'b0;
      sensor_next[s] = 0;
      sensor_left[s] = 0;
      sensor_pace[s] = 1;
      sensor_offset[s] = 0;
      sensor_first[s] = 1'b0;
    end

  task automatic play(input int segment);
    int base;

    playing = 1'b1;
    for (int s = 0; s < 4; s++) begin
      sensor_queue[s].delete();
      sensor_active[s] = 1'b0;
    end
    for (int i = 0; i < int'(case_counts[0]); i++)
      if (event_segment(i) == segment)
        sensor_queue[int'(case_events[i][59:58])].push_back(i);

    @(negedge pclk);
    base = cycle + 4;
    segment_base[segment] = base;
    playing_segment = segment;
    wait (sensor_queue[0].size() == 0 && sensor_queue[1].size() == 0 &&
          sensor_queue[2].size() == 0 && sensor_queue[3].size() == 0 &&
          !sensor_active[0] && !sensor_active[1] && !sensor_active[2] && !sensor_active[3]);
    @(negedge pclk);
    playing_segment = -1;
    playing = 1'b0;
  endtask

  task automatic stop_sensors();
    for (int s = 0; s < 4; s++) begin
      sensor_queue[s].delete();
      sensor_active[s] = 1'b0;
    end
  endtask

  always @(negedge pclk) begin
    int upcoming;
    int index;
    int start;

    upcoming = cycle + 1;
    for (int s = 0; s < 4; s++) begin
      drive_valid[s] = 1'b0;
      drive_sol[s] = 1'b0;
      drive_pixel[s] = '0;

      if (!sensor_active[s] && sensor_queue[s].size() != 0 && playing_segment >= 0) begin
        index = sensor_queue[s][0];
        start = segment_base[playing_segment] + int'(case_events[index][40:20]);
        if (start < upcoming)
          fail($sformatf("sensor %0d: row event %0d missed its cycle", s, index));
        if (start <= upcoming) begin
          void'(sensor_queue[s].pop_front());
          sensor_active[s] = 1'b1;
          sensor_next[s] = upcoming;
          sensor_left[s] = int'(case_events[index][53:41]);
          sensor_pace[s] = int'(case_events[index][56:54]);
          sensor_offset[s] = int'(case_events[index][19:0]);
          sensor_first[s] = case_events[index][57];
        end
      end

      if (sensor_active[s] && sensor_next[s] == upcoming) begin
        drive_valid[s] = 1'b1;
        drive_sol[s] = sensor_first[s];
        drive_pixel[s] = case_pixels[sensor_offset[s]];
        sensor_first[s] = 1'b0;
        sensor_offset[s]++;
        sensor_next[s] += sensor_pace[s];
        sensor_left[s]--;
        if (sensor_left[s] == 0)
          sensor_active[s] = 1'b0;
      end
    end
  end

  // RELEASE PROBE
  // Rows of four zero pixels, two cycles apart, sensor s starting on edge
  // probe_first + s. The rows are short and end by the 2,046-cycle rule.
  int probe_first = -1;

  always @(negedge pclk) begin
    int offset;

    probe_valid = '0;
    probe_sol = '0;
    if (probe_first >= 0)
      for (int s = 0; s < 4; s++) begin
        offset = cycle + 1 - probe_first - s;
        if (offset >= 0 && offset <= 6 && offset % 2 == 0) begin
          probe_valid[s] = 1'b1;
          probe_sol[s] = offset == 0;
        end
      end
  end

  // OUTPUT MONITOR
  int line_queue[$];                            // indices into case_lines
  bit free_lines = 1'b0;
  logic [56:0] free_seams = {12'd960, 7'd64, 12'd1920, 7'd64, 12'd2880, 7'd64};
  int reset_low_cycles = 0;

  bit in_line = 1'b0;
  bit line_checked;
  int line_index;
  int line_position;
  int line_length;
  int line_beat;
  int line_sol_cycle;
  int line_failures;
  bit beat_pattern [2048];

  int lines_seen = 0;
  int lines_aborted = 0;
  int beats_compared = 0;
  int sol_cycles[$];
  int output_cycles_max = 0;
  int latency_max = -1;                        // over lines that were queued
  int end_delay = -1;                          // row end to first beat, set by the first line

  // Line word: [127:124] segment, [123] data checked, [122] last row ended by
  // its pixel count or by the 2,046-cycle rule, [120:64] seams as {S0, w0, S1,
  // w1, S2, w2}, [63:32] first pixel of the latest row, [31:0] end of the last
  // row, both relative to the segment's first cycle.
  task automatic build_pattern(input logic [56:0] seams);
    int start [3];
    int width [3];
    int column = 0;
    int position = 0;

    for (int k = 0; k < 3; k++) begin
      start[k] = int'(seams[56 - 19 * k -: 12]);
      width[k] = int'(seams[44 - 19 * k -: 7]);
    end
    for (int k = 0; k <= 3; k++) begin
      int stop;

      stop = k < 3 ? start[k] : 3904;
      while (column < stop && position < 2048) begin
        beat_pattern[position++] = 1'b1;
        column += 2;
      end
      if (k < 3)
        for (int j = 0; j < width[k] && position < 2048; j++) begin
          beat_pattern[position++] = j % 2 == 1;
          column++;
        end
    end
    line_length = position;
    line_position = 0;
    while (line_position < line_length && !beat_pattern[line_position])
      line_position++;
  endtask

  task automatic begin_line();
    logic [127:0] word;
    int base;

    line_sol_cycle = cycle;
    sol_cycles.push_back(cycle);
    line_beat = 0;
    line_failures = 0;
    if (line_queue.size() != 0) begin
      line_index = line_queue.pop_front();
      word = case_lines[line_index];
      base = segment_base[int'(word[127:124])];
      line_checked = word[123];
      build_pattern(word[120:64]);
      if (cycle <= base + int'(word[31:0]))
        fail($sformatf("line %0d began at cycle %0d, before its last row ended at %0d",
                       line_index, cycle, base + int'(word[31:0])));
      if (cycle - (base + int'(word[63:32])) > LATENCY_MAX)
        fail($sformatf("line %0d began %0d cycles after its latest row's first pixel",
                       line_index, cycle - (base + int'(word[63:32]))));
      if (cycle - (base + int'(word[63:32])) > latency_max)
        latency_max = cycle - (base + int'(word[63:32]));

      // Lines start in the cycle after their last row ends, so the first beat
      // follows that end by the same count in every line. A line whose last
      // row was cut by a new start of line is left out, because that row may
      // end in the cycle of the start of line or in the one before.
      if (word[122]) begin
        if (end_delay < 0)
          end_delay = cycle - (base + int'(word[31:0]));
        else if (cycle - (base + int'(word[31:0])) != end_delay)
          fail($sformatf("line %0d began %0d cycles after its last row ended, earlier lines %0d",
                         line_index, cycle - (base + int'(word[31:0])), end_delay));
      end
    end else begin
      line_index = -1;
      line_checked = 1'b0;
      build_pattern(free_seams);
      if (!free_lines)
        fail("a line began where none was expected");
    end
    in_line = 1'b1;
  endtask

  task automatic check_beat();
    logic [23:0] expected;
    bit valid;

    valid = beat_pattern[line_position];
    if (out_valid !== valid)
      fail($sformatf("line %0d cycle %0d: out_valid %b, expected %b",
                     line_index, line_position, out_valid, valid));
    if (out_sol !== (valid && line_beat == 0))
      fail($sformatf("line %0d beat %0d: out_sol %b", line_index, line_beat, out_sol));
    if (out_eol !== (valid && line_beat == BEATS - 1))
      fail($sformatf("line %0d beat %0d: out_eol %b", line_index, line_beat, out_eol));

    if (!valid) begin
      if (out_pixel !== '0)
        fail($sformatf("line %0d cycle %0d: out_pixel 0x%06h between beats",
                       line_index, line_position, out_pixel));
    end else begin
      if (line_checked) begin
        expected = case_beats[line_index * BEATS + line_beat];
        beats_compared++;
        if (out_pixel !== expected) begin
          line_failures++;
          fail_beat($sformatf("line %0d beat %0d (columns %0d, %0d): 0x%06h, expected 0x%06h",
                         line_index, line_beat, 2 * line_beat, 2 * line_beat + 1,
                         out_pixel, expected));
        end
      end
      line_beat++;
    end

    line_position++;
    if (line_position == line_length) begin
      if (line_beat != BEATS)
        fail($sformatf("line %0d ended after %0d beats", line_index, line_beat));
      if (line_failures != 0)
        fail($sformatf("line %0d: %0d of %0d beats differ", line_index, line_failures, BEATS));
      if (cycle - line_sol_cycle + 1 > output_cycles_max)
        output_cycles_max = cycle - line_sol_cycle + 1;
      lines_seen++;
      in_line = 1'b0;
    end
  endtask

  always @(negedge pclk) begin
    if (!prst_n)
      reset_low_cycles++;
    else
      reset_low_cycles = 0;

    if (monitor_armed && !scan_en && scan_out !== '0)
      fail($sformatf("scan_out 0x%02h while scan_en is low", scan_out));

    if (monitor_armed) begin
      if (!prst_n) begin
        if (in_line) begin
          in_line = 1'b0;
          lines_aborted++;
        end
        if (reset_low_cycles > 2 && {out_valid, out_sol, out_eol, out_pixel} !== '0)
          fail("pixel outputs not zero during prst_n");
      end else if (in_line)
        check_beat();
      else if (out_sol === 1'b1) begin
        begin_line();
        check_beat();
      end else if ({out_valid, out_sol, out_eol, out_pixel} !== '0)
        fail($sformatf("outputs not idle between lines: valid %b eol %b pixel 0x%06h",
                       out_valid, out_eol, out_pixel));
    end
  end

  // RESET OUTPUTS
  // Both resets are asserted asynchronously, so the outputs behind a port are
  // judged from 1 ns after it falls until it rises, with no clock edge needed.
  // A pulse reports its first mismatch at the fall and its first one after.
  task automatic check_pixel_reset(input string when, output bit failed);
    failed = {out_valid, out_sol, out_eol, out_pixel} !== '0;
    if (failed)
      fail($sformatf("pixel outputs %s: valid %b sol %b eol %b pixel 0x%06h", when,
                     out_valid, out_sol, out_eol, out_pixel));
  endtask

  task automatic check_ring_reset(input string when, output bit failed);
    failed = {ring_out_valid, ring_out} !== '0;
    if (failed)
      fail($sformatf("ring outputs %s: ring_out_valid %b ring_out 0x%02h", when,
                     ring_out_valid, ring_out));
  endtask

  always @(negedge prst_n)
    if ($realtime > 0) begin
      bit failed;

      #1ns;
      if (!prst_n)
        check_pixel_reset("not zero 1 ns after prst_n fell", failed);
      failed = 1'b0;
      while (!prst_n && !failed) begin
        @(negedge pclk or posedge prst_n);
        if (!prst_n)
          check_pixel_reset("not zero while prst_n is low", failed);
      end
    end

  always @(negedge rrst_n)
    if ($realtime > 0) begin
      bit failed;

      #1ns;
      if (!rrst_n)
        check_ring_reset("not idle 1 ns after rrst_n fell", failed);
      failed = 1'b0;
      while (!rrst_n && !failed) begin
        @(negedge rclk or posedge rrst_n);
        if (!rrst_n)
          check_ring_reset("not idle while rrst_n is low", failed);
      end
    end

  task automatic expect_lines(input int segment);
    for (int i = 0; i < int'(case_counts[3]); i++)
      if (int'(case_lines[i][127:124]) == segment)
        line_queue.push_back(i);
  endtask

  task automatic flush_lines();
    line_queue.delete();
  endtask

  task automatic wait_lines(input int limit);
    int waited = 0;

    while ((line_queue.size() != 0 || in_line) && waited < limit) begin
      @(negedge pclk);
      waited++;
    end
    if (line_queue.size() != 0 || in_line)
      fail($sformatf("%0d expected lines still missing after %0d cycles",
                     line_queue.size() + in_line, limit));
  endtask

  // Check word: [63:48] LINE_COUNT, [39:20] FLAGS bits compared, [19:0] FLAGS.
  task automatic check_segment(input int segment);
    logic [63:0] check;
    logic [63:0] flags;
    logic [63:0] count;

    check = case_checks[segment];
    ring_fetch(FLAGS, flags);
    if ((flags[19:0] & check[39:20]) !== (check[19:0] & check[39:20]) || flags[63:20] !== '0)
      fail($sformatf("segment %0d: FLAGS 0x%05h, expected 0x%05h under mask 0x%05h",
                     segment, flags, check[19:0], check[39:20]));
    ring_fetch(LINE_COUNT, count);
    if (count !== {48'd0, check[63:48]})
      fail($sformatf("segment %0d: LINE_COUNT %0d, expected %0d", segment, count, check[63:48]));
    ring_write(FLAGS, 64'hFFFFF, DONE);
  endtask

  // VERDICT LINE
  // Mismatches are printed as they come and $error is raised once, after the
  // verdict line, because the Verilator runtime stops at the first $error.
  task automatic finish();
    int total;

    total = failures + beat_failures + host.errors;
    if (lines_seen != 0) begin
      $display("FIGURE output_cycles %0d", output_cycles_max);
      if (latency_max >= 0)
        $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("%0d lines seen, %0d beats compared, %0d lines cut by reset",
             lines_seen, beats_compared, lines_aborted);
    if (end_delay >= 0)
      $display("first beat %0d cycles after the last row's end", end_delay);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      if (first_failure == "")
        first_failure = "see the ring host's messages";
      $display("BENCH FAIL %s: %0d mismatches (%0d from the ring host), first: %s",
               test_name, total, host.errors, first_failure);
    end
    $finish;
  endtask

  final
    if (failures + beat_failures + host.errors != 0)
      $error("%0d mismatches", failures + beat_failures + host.errors);

  // RUN STEPS
  int bist_request_cycle = -1;                  // accepted BIST start, from request to response
  int bist_response_cycle = -1;

  // Access word: [159:156] phase, [152] write, [151:136] address, [135:72]
  // write data, [71:64] status, [63:0] read data.
  task automatic run_accesses(input int phase);
    logic [159:0] word;
    int asked;

    for (int i = 0; i < int'(case_counts[6]); i++) begin
      word = case_accesses[i];
      if (int'(word[159:156]) != phase)
        continue;
      asked = cycle;
      if (word[152])
        ring_write(word[151:136], word[135:72], word[71:64]);
      else
        ring_read(word[151:136], word[63:0], word[71:64]);
      if (word[152] && word[151:136] == BIST_CONTROL && word[72] && word[71:64] == DONE) begin
        bist_request_cycle = asked;
        bist_response_cycle = cycle;
      end
    end
  endtask

  task automatic set_enable(input bit value, input logic [7:0] expected);
    ring_write(CONTROL, {63'd0, value}, expected);
  endtask

  // Lines end at most LATENCY_MAX + 2048 cycles after the first pixel of their
  // latest row, so this limit after the segment's last pixel is generous.
  task automatic stream(input int segment);
    expect_lines(segment);
    play(segment);
    wait_lines(4500);
    check_segment(segment);
  endtask

  task automatic reconfigure(input int segment);
    set_enable(1'b0, DONE);
    configure(segment);
    set_enable(1'b1, DONE);
  endtask

  // RUNS
  task automatic run_normal();
    load_case("normal");
    run_accesses(0);
    configure(0);
    run_accesses(1);

    expect_lines(0);
    playing = 1'b1;
    fork
      play(0);
    join_none
    wait (in_line);
    run_accesses(2);
    wait (!playing);
    wait_lines(4500);
    check_segment(0);
    run_accesses(3);
  endtask

  // The window of full activity opens at the first line's first beat, when
  // every sensor is writing its next row, and must close before the rows stop.
  task automatic run_workload();
    realtime virus_start;
    realtime virus_end;
    realtime rows_end;
    int intervals;

    load_case("workload_offset");
    configure(0);
    set_enable(1'b1, DONE);
    expect_lines(0);
    playing = 1'b1;
    fork
      play(0);
    join_none
    wait (lines_seen == 0 && in_line);
    virus_start = $realtime;
    virus_end = virus_start + 20000 * pclk_period;
    wait (!playing);
    rows_end = $realtime;
    wait_lines(4500);
    check_segment(0);

    intervals = sol_cycles.size() - 1;
    if (intervals < 1)
      fail("workload: fewer than two lines");
    else begin
      $display("FIGURE line_cycles %0.1f",
               real'(sol_cycles[intervals] - sol_cycles[0]) / real'(intervals));
      $display("FIGURE virus_start_ns %0.1f", virus_start);
      $display("FIGURE virus_end_ns %0.1f", virus_end);
      if (real'(sol_cycles[intervals] - sol_cycles[0]) < 20000.0)
        fail("workload: lines stopped before the end of the 20,000-cycle window");
    end
    if (rows_end < virus_end)
      fail("workload: the sensors stopped before the end of the 20,000-cycle window");
  endtask

  task automatic run_seams();
    load_case("seams");
    configure(0);
    set_enable(1'b1, DONE);
    stream(0);
    reconfigure(1);
    stream(1);
    reconfigure(2);
    stream(2);
  endtask

  task automatic run_slopes();
    load_case("slopes");
    configure(0);
    set_enable(1'b1, DONE);
    stream(0);
    for (int segment = 1; segment < int'(case_counts[4]); segment++) begin
      reconfigure(segment);
      stream(segment);
    end
  endtask

  task automatic run_skew();
    load_case("skew");
    configure(0);
    set_enable(1'b1, DONE);
    stream(0);
    for (int segment = 1; segment < int'(case_counts[4]); segment++) begin
      reconfigure(segment);
      stream(segment);
    end
  endtask

  task automatic run_rows();
    load_case("rows");
    configure(0);
    set_enable(1'b1, DONE);
    stream(0);
    for (int segment = 1; segment < int'(case_counts[4]); segment++) begin
      reconfigure(segment);
      stream(segment);
    end
  endtask

  // BIST BUSY TIME
  // Busy is seen only through ring accesses, so its length is bounded from
  // the request and response cycles of the start write and of the last busy
  // and first done polls.
  localparam int BIST_CYCLES_MIN = 10880;
  localparam int BIST_CYCLES_MAX = 10900;

  task automatic time_bist();
    logic [63:0] bist_status;
    int asked;
    int last_busy = -1;
    int polls = 0;

    if (bist_response_cycle < 0) begin
      fail("bist: no accepted BIST start to time");
      return;
    end
    while (cycle < bist_response_cycle + BIST_CYCLES_MIN - 1000)
      @(negedge pclk);

    bist_status = 64'h1;
    while (bist_status[0] && polls < 40) begin
      asked = cycle;
      ring_fetch(BIST_STATUS, bist_status);
      if (bist_status[0])
        last_busy = asked;
      polls++;
    end

    if (bist_status[0])
      fail($sformatf("bist: still busy %0d cycles after its start", cycle - bist_request_cycle));
    else if (cycle - bist_request_cycle < BIST_CYCLES_MIN)
      fail($sformatf("bist: busy for at most %0d cycles, expected %0d to %0d",
                     cycle - bist_request_cycle, BIST_CYCLES_MIN, BIST_CYCLES_MAX));
    else if (last_busy < 0)
      fail("bist: no poll saw busy near the end, so the busy time is not bounded below");
    else if (last_busy - bist_response_cycle > BIST_CYCLES_MAX)
      fail($sformatf("bist: busy for at least %0d cycles, expected %0d to %0d",
                     last_busy - bist_response_cycle, BIST_CYCLES_MIN, BIST_CYCLES_MAX));
    else
      $display("bist: busy for %0d to %0d cycles", last_busy - bist_response_cycle,
               cycle - bist_request_cycle);
  endtask

  // Segment 1 rows run across the BIST start and end before BIST does.
  // Segments 2 and 3 write table 0 and then table 1 again.
  task automatic run_bist();
    load_case("bist");
    configure(0);
    run_accesses(0);
    stream(0);
    run_accesses(1);

    expect_lines(1);
    playing = 1'b1;
    fork
      play(1);
    join_none
    wait_cycles(300);
    run_accesses(2);
    time_bist();
    wait (!playing);
    run_accesses(3);
    check_segment(1);

    run_accesses(4);
    configure(2);
    run_accesses(5);
    configure(3);
    run_accesses(6);
    stream(3);
  endtask

  // Sensors 0, 2 and 3 in turn, as the bist run does for sensor 1. Rows run
  // across a BIST start, and after BIST the sensor alone is staggered, so its
  // row of the last period that started while BIST ran would complete the
  // first line.
  task automatic run_bist_channels();
    load_case("bist_channels");
    for (int segment = 0; segment < int'(case_counts[4]); segment += 2) begin
      configure(segment);
      playing = 1'b1;
      fork
        play(segment);
      join_none
      wait_cycles(300);
      run_accesses(segment);
      time_bist();
      wait (!playing);
      check_segment(segment);
      run_accesses(segment + 1);

      configure(segment + 1);
      set_enable(1'b1, DONE);
      stream(segment + 1);
      set_enable(1'b0, DONE);
    end
  endtask

  // Segments 1 to 6 change the offsets alone. Segment 7 takes the all-ones
  // read-back as its set-up. Segment 8 is enabled and disabled by the case's
  // accesses, so that the register model sees the engine busy.
  task automatic run_offset();
    load_case("offset");
    run_accesses(0);
    configure(0);
    set_enable(1'b1, DONE);
    stream(0);
    for (int segment = 1; segment < 7; segment++) begin
      reconfigure(segment);
      stream(segment);
    end

    // READ-BACK
    set_enable(1'b0, DONE);
    run_accesses(1);
    configure(7);
    set_enable(1'b1, DONE);
    stream(7);

    // REFUSED WHILE ENABLED AND IN A LINE
    set_enable(1'b0, DONE);
    configure(8);
    run_accesses(2);
    expect_lines(8);
    playing = 1'b1;
    fork
      play(8);
    join_none
    wait (in_line);
    run_accesses(3);
    wait (!playing);
    wait_lines(4500);
    check_segment(8);
    run_accesses(4);

    // REFUSED WHILE BIST IS BUSY
    run_accesses(5);
    time_bist();
    run_accesses(6);
    configure(9);
    set_enable(1'b1, DONE);
    stream(9);

    // CHANGE BETWEEN ENABLE PERIODS
    reconfigure(10);
    stream(10);
    reconfigure(11);
    stream(11);

    // PCLK RESET
    set_enable(1'b0, DONE);
    ring_read(OFFSET, case_word(OFFSET), DONE);
    prst_n = 1'b0;
    #200;
    @(negedge pclk);
    prst_n = 1'b1;
    repeat (10) @(negedge rclk);
    ring_read(OFFSET, '0, DONE);
    ring_read(STATUS, 64'h1, DONE);
  endtask

`include "stw_control_runs.svh"

  // DISPATCH
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";

    power_on();
    case (test_name)
      "normal":   run_normal();
      "workload": run_workload();
      "seams":    run_seams();
      "slopes":   run_slopes();
      "skew":     run_skew();
      "rows":     run_rows();
      "bist":     run_bist();
      "bist_channels": begin
        run_bist();
        reset_both();
        run_bist_channels();
      end
      "offset":   run_offset();
      "seams_offset": begin
        run_seams();
        reset_both();
        run_offset();
      end
      "ring":     run_ring();
      "disable":  run_disable();
      "preset":   run_preset();
      "rreset":   run_rreset();
      "resets":   run_resets();
      "bypass":   run_bypass();
      "resets_bypass": begin
        run_resets();
        reset_both();
        run_bypass();
      end
      default:    fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish();
  end

endmodule
