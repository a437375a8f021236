// Scan shift testbench for a netlist with its chains stitched.
`timescale 1ns/1ps

module stw_scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real SHIFT_PERIOD = 40.0;   // 25 MHz on both clocks

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [23:0] out_pixel;
  logic        out_valid;
  logic        out_sol;
  logic        out_eol;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  int length [CHAINS];
  bit pattern [CHAINS][2 * MAX_LENGTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // Both clocks shift at the same 25 MHz, in phase, so every chain moves one bit a cycle.
  stw dut (
    .pclk           (clock),
    .prst_n         (1'b1),
    .rclk           (clock),
    .rrst_n         (1'b1),
    .sensor_pixel   (48'd0),
    .sensor_valid   (4'd0),
    .sensor_sol     (4'd0),
    .out_pixel      (out_pixel),
    .out_valid      (out_valid),
    .out_sol        (out_sol),
    .out_eol        (out_eol),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (1'b1),
    .test_mode      (1'b1)
  );

  // CHAIN LENGTHS
  task automatic read_lengths();
    string path;
    int file;
    int chain;
    int value;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    while ($fscanf(file, "%d %d", chain, value) == 2) begin
      if (chain < 0 || chain >= CHAINS || value < 1 || value > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: bad chain line %0d %0d", chain, value);
      end
      length[chain] = value;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] == 0) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d", index);
      end
    end
  endtask

  // PATTERN
  // A 32-bit xorshift per chain, seeded by the chain number, so each chain carries its own
  // sequence and a crossed pair of chains shows.
  task automatic make_patterns();
    bit [31:0] state;
    for (int index = 0; index < CHAINS; index++) begin
      state = 32'h9E37_79B9 ^ (32'h0101_0101 * (index + 1));
      for (int bit_index = 0; bit_index < 2 * MAX_LENGTH; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[index][bit_index] = state[0];
      end
    end
  endtask

  // SHIFT
  initial begin
    int longest;
    int cycles;
    int failed;

    read_lengths();
    make_patterns();
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] > longest) begin
        longest = length[index];
      end
      checked[index] = 0;
      mismatches[index] = 0;
      first_mismatch[index] = -1;
    end

    // Every chain is filled once with its pattern and then emptied, so each flop holds the
    // pattern and every pattern bit is read at scan_out.
    cycles = 2 * longest + 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index]) begin
          checked[index]++;
          if (scan_out[index] !== pattern[index][cycle - length[index]]) begin
            mismatches[index]++;
            if (first_mismatch[index] < 0) begin
              first_mismatch[index] = cycle - length[index];
            end
          end
        end
        scan_in[index] = pattern[index][cycle];
      end
    end

    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      $display("SCAN chain %0d length %0d checked %0d mismatches %0d first %0d",
               index, length[index], checked[index], mismatches[index], first_mismatch[index]);
      if (mismatches[index] != 0 || checked[index] < length[index]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("SCAN FAIL: %0d chains do not shift their pattern", failed);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
