// Marks the power windows of a testbench run and counts the SRAM pin states in them.
`timescale 1ns/1ps

package stw_window;
  localparam int SLOTS = 5;
endpackage


module stw_bist_window;

  import stw_window::SLOTS;

  int slot = -1;                        // window counted now, -1 for none
  event report;
  string path;
  real from_ns;
  real to_ns;

  // BIST RUN
  // One slot per group, from the first group's select to done. The VCD covers the same span.
  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns)) begin
      if (!$value$plusargs("vcd=%s", path))
        path = "bist.vcd";
      @(posedge stw_tb.dut.u_memory_side.u_mbist.bist_select);
      $dumpfile(path);
      $dumpvars(0, stw_tb.dut);
      slot = 0;
      $display("WINDOW start_ns %0.3f", $realtime);
      $display("SLOT 0 start_ns %0.3f", $realtime);
      fork
        begin
          @(posedge stw_tb.dut.u_memory_side.u_mbist.bist_done);
        end
        forever begin
          @(stw_tb.dut.u_memory_side.u_mbist.group);
          if (stw_tb.dut.u_memory_side.u_mbist.group != 3'(slot)
              && stw_tb.dut.u_memory_side.u_mbist.group < SLOTS) begin
            slot = int'(stw_tb.dut.u_memory_side.u_mbist.group);
            $display("SLOT %0d start_ns %0.3f", slot, $realtime);
          end
        end
      join_any
      disable fork;
      slot = -1;
      $display("WINDOW end_ns %0.3f", $realtime);
      $dumpflush;
      $dumpoff;
      -> report;
    end
  end

  // FIXED WINDOW
  // The workload run gets the virus window of the sign-off report as one slot.
  initial begin
    if ($value$plusargs("from_ns=%f", from_ns)) begin
      if (!$value$plusargs("to_ns=%f", to_ns))
        $fatal(1, "+from_ns needs +to_ns");
      #(from_ns);
      slot = 0;
      $display("WINDOW start_ns %0.3f", $realtime);
      $display("SLOT 0 start_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      slot = -1;
      $display("WINDOW end_ns %0.3f", $realtime);
      -> report;
    end
  end

endmodule


module stw_macro_count #(
  parameter int ADDRESS = 8,
  parameter int DATA = 48
) (
  input logic               A_CLK,
  input logic               A_MEN,
  input logic               A_WEN,
  input logic               A_REN,
  input logic [ADDRESS-1:0] A_ADDR,
  input logic [DATA-1:0]    A_DIN,
  input logic               A_DLY,
  input logic [DATA-1:0]    A_BM,
  input logic               A_BIST_CLK,
  input logic               A_BIST_EN,
  input logic               A_BIST_MEN,
  input logic               A_BIST_WEN,
  input logic               A_BIST_REN,
  input logic [ADDRESS-1:0] A_BIST_ADDR,
  input logic [DATA-1:0]    A_BIST_DIN,
  input logic [DATA-1:0]    A_BIST_BM
);

  import stw_window::SLOTS;

  localparam int PINS = 14;
  localparam int STATES = 128;

  // SAMPLES
  // Pins are sampled at each rising A_CLK edge, before the design's registers update. A state
  // packs the control pins in the order of the STATE_ORDER line.
  logic [63:0] now [PINS];
  logic [63:0] previous [PINS];
  bit          known [PINS] = '{default: 1'b0};

  int unsigned cycles [SLOTS];
  int unsigned bist_cycles [SLOTS];
  int unsigned unknown_states [SLOTS];
  int unsigned states [SLOTS][STATES];
  int unsigned rises [SLOTS][PINS][2];  // by slot, pin and enable
  int unsigned falls [SLOTS][PINS][2];
  int unsigned unknown_pins [SLOTS][PINS];

  string names [PINS] = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM",
                          "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR",
                          "A_BIST_DIN", "A_BIST_BM"};

  function automatic void take();
    now[0] = 64'(A_MEN);
    now[1] = 64'(A_WEN);
    now[2] = 64'(A_REN);
    now[3] = 64'(A_ADDR);
    now[4] = 64'(A_DIN);
    now[5] = 64'(A_DLY);
    now[6] = 64'(A_BM);
    now[7] = 64'(A_BIST_EN);
    now[8] = 64'(A_BIST_MEN);
    now[9] = 64'(A_BIST_WEN);
    now[10] = 64'(A_BIST_REN);
    now[11] = 64'(A_BIST_ADDR);
    now[12] = 64'(A_BIST_DIN);
    now[13] = 64'(A_BIST_BM);
  endfunction

  // COUNTS
  always @(posedge A_CLK) begin
    int s;
    logic [6:0] state;
    s = stw_bist_window.slot;
    take();
    if (s >= 0 && s < SLOTS) begin
      cycles[s]++;
      state = {A_BIST_EN, A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN};
      if ($isunknown(state))
        unknown_states[s]++;
      else
        states[s][state]++;
      for (int pin = 0; pin < PINS; pin++) begin
        bit men;
        men = (pin < 7) ? (A_MEN === 1'b1) : (A_BIST_MEN === 1'b1);
        if ($isunknown(now[pin]) || !known[pin])
          unknown_pins[s][pin]++;
        rises[s][pin][men] += $countones(now[pin] & ~previous[pin]);
        falls[s][pin][men] += $countones(~now[pin] & previous[pin]);
      end
    end
    for (int pin = 0; pin < PINS; pin++) begin
      known[pin] = !$isunknown(now[pin]);
      previous[pin] = now[pin];
    end
  end

  always @(posedge A_BIST_CLK) begin
    int s;
    s = stw_bist_window.slot;
    if (s >= 0 && s < SLOTS)
      bist_cycles[s]++;
  end

  // REPORT
  initial begin
    string line;
    @(stw_bist_window.report);
    $display("STATE_ORDER A_BIST_EN A_MEN A_WEN A_REN A_BIST_MEN A_BIST_WEN A_BIST_REN");
    for (int s = 0; s < SLOTS; s++) begin
      if (cycles[s] == 0 && bist_cycles[s] == 0)
        continue;
      line = $sformatf("MACRO %m slot %0d cycles %0d bist_cycles %0d unknown %0d states",
                       s, cycles[s], bist_cycles[s], unknown_states[s]);
      for (int state = 0; state < STATES; state++)
        if (states[s][state] != 0)
          line = {line, $sformatf(" %b:%0d", 7'(state), states[s][state])};
      line = {line, " pins"};
      for (int pin = 0; pin < PINS; pin++)
        line = {line, $sformatf(" %s:%0d/%0d/%0d/%0d/%0d", names[pin], rises[s][pin][1], falls[s][pin][1],
                                rises[s][pin][0], falls[s][pin][0], unknown_pins[s][pin])};
      $display("%s", line);
    end
  end

endmodule


bind RM_IHPSG13_1P_256x48_c2_bm_bist stw_macro_count #(.ADDRESS(8), .DATA(48)) u_count (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist stw_macro_count #(.ADDRESS(6), .DATA(64)) u_count (.*);
