// Dumps the design over the BIST run, from the first group to done.
`timescale 1ns/1ps

module stw_bist_window;

  string path;

  initial begin
    if (!$value$plusargs("vcd=%s", path))
      path = "bist.vcd";
    @(posedge stw_tb.dut.u_memory_side.u_mbist.bist_select);
    $dumpfile(path);
    $dumpvars(0, stw_tb.dut);
    $display("WINDOW start_ns %0.3f", $realtime);
    @(posedge stw_tb.dut.u_memory_side.u_mbist.bist_done);
    $display("WINDOW end_ns %0.3f", $realtime);
    $dumpflush;
    $dumpoff;
  end

endmodule
