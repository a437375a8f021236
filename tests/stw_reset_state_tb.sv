// Four-state reset testbench: control outputs must be known once both resets have acted.
`timescale 1ns/1ps

module stw_reset_state_tb;

  localparam real PCLK_PERIOD = 7.5;
  localparam real RCLK_PERIOD = 40.0;
  localparam real RESET_NS = 160.0;     // shortest reset, 4 rclk periods
  localparam int CHECK_CYCLES = 400;    // pclk cycles watched after the release

  logic        pclk = 1'b0;
  logic        rclk = 1'b0;
  logic        prst_n;
  logic        rrst_n;
  logic [7:0]  scan_out;
  logic [23:0] out_pixel;
  logic        out_valid;
  logic        out_sol;
  logic        out_eol;
  logic [7:0]  ring_out;
  logic        ring_out_valid;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(RCLK_PERIOD / 2) rclk = ~rclk;

  stw dut (
    .pclk           (pclk),
    .prst_n         (prst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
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
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .test_mode      (1'b0)
  );

  // RESET AND WATCH
  initial begin
    int unknown;
    realtime first_time;
    string first_names;

    // Both resets start unknown, as at power-up, so their assertion is an edge.
    #1;
    prst_n = 1'b0;
    rrst_n = 1'b0;
    #(RESET_NS);
    prst_n = 1'b1;
    rrst_n = 1'b1;

    unknown = 0;
    first_names = "";
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge pclk);
      if ($isunknown({out_valid, out_sol, out_eol, ring_out_valid, scan_out})) begin
        if (unknown == 0) begin
          first_time = $realtime;
          first_names = {$isunknown(out_valid) ? " out_valid" : "",
                         $isunknown(out_sol) ? " out_sol" : "",
                         $isunknown(out_eol) ? " out_eol" : "",
                         $isunknown(ring_out_valid) ? " ring_out_valid" : "",
                         $isunknown(scan_out) ? " scan_out" : ""};
        end
        unknown++;
      end
    end

    $display("RESET checked %0d cycles after release, %0d with an unknown control output",
             CHECK_CYCLES, unknown);
    if (unknown != 0) begin
      $error("RESET FAIL: unknown at %0.1f ns:%s", first_time, first_names);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
