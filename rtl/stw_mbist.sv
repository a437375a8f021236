// March C- memory BIST over the line stores and phase tables, one group at a time.
module stw_mbist (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // CONTROL
  input  logic        bist_start,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [13:0] bist_fail,

  // MACRO BIST PORTS
  output logic        bist_select,
  output logic [4:0]  bist_enable,       // groups 0 to 3 are the line stores, group 4 both tables
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_expect,

  // COMPARE
  input  logic [11:0] store_mismatch,    // macro m of sensor s in [3s+m]
  input  logic [1:0]  table_mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    SETTLE,
    RUN,
    DRAIN,
    DRAIN_LAST,
    LEAVE
  } phase_t;

  phase_t phase;

  // CLOCK GATE
  logic bist_clock;

  stw_clock_gate u_gate (
    .clock       (clock),
    .enable      (bist_start | (phase != IDLE)),
    .test_enable (scan_en),
    .gated_clock (bist_clock)
  );

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. The step counter always
  // counts up, and a down element presents its complement as the address.
  logic [2:0] group;
  logic [2:0] element;
  logic       operation;          // second operation of a two-operation element
  logic [7:0] step;
  logic [7:0] last_step;
  logic       two_operations;
  logic       at_end;
  logic       sequence_done;

  assign last_step = (group == 3'd4) ? 8'd63 : 8'd255;
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign at_end = step == last_step;
  assign sequence_done = at_end & (element == 3'd5) & (group == 3'd4);

  logic [2:0] next_group;
  logic [2:0] next_element;
  logic       next_operation;
  logic [7:0] next_step;
  logic       next_down;

  always_comb begin
    next_group = group;
    next_element = element;
    next_operation = 1'b0;
    next_step = step;
    if (phase == SETTLE) begin
      next_group = 3'd0;
      next_element = 3'd0;
      next_step = 8'd0;
    end else if (two_operations & ~operation) begin
      next_operation = 1'b1;
    end else if (~at_end) begin
      next_step = step + 8'd1;
    end else if (element != 3'd5) begin
      next_element = element + 3'd1;
      next_step = 8'd0;
    end else begin
      next_group = group + 3'd1;
      next_element = 3'd0;
      next_step = 8'd0;
    end
  end

  assign next_down = (next_element == 3'd3) | (next_element == 3'd4);

  // PHASES
  // The macros must see neither port enabled in the cycle before and the cycle after bist_select
  // changes. bist_busy masks the functional enables from ENTER to LEAVE, and no BIST operation
  // runs in SETTLE or the two DRAIN cycles.
  logic running;

  assign running = (phase == SETTLE) | ((phase == RUN) & ~sequence_done);

  always_ff @(posedge bist_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (bist_start) begin
            phase <= ENTER;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
          end
        end
        ENTER: begin
          phase <= SETTLE;
          bist_select <= 1'b1;
        end
        SETTLE: begin
          phase <= RUN;
        end
        RUN: begin
          if (sequence_done) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          phase <= DRAIN_LAST;
        end
        DRAIN_LAST: begin
          phase <= LEAVE;
          bist_select <= 1'b0;
        end
        // LEAVE
        default: begin
          phase <= IDLE;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
        end
      endcase
    end
  end

  // OPERATION REGISTERS
  always_ff @(posedge bist_clock or negedge reset_n) begin
    if (!reset_n) begin
      group <= '0;
      element <= '0;
      operation <= 1'b0;
      step <= '0;
      bist_address <= '0;
      bist_enable <= '0;
      bist_write <= 1'b0;
      bist_data <= 1'b0;
    end else if (running) begin
      group <= next_group;
      element <= next_element;
      operation <= next_operation;
      step <= next_step;
      bist_address <= next_down ? ~next_step & last_step : next_step;
      bist_enable <= 5'd1 << next_group;
      bist_write <= (next_element == 3'd0) | next_operation;
      bist_data <= next_operation ^ ((next_element == 3'd2) | (next_element == 3'd4));
    end else begin
      bist_enable <= '0;
    end
  end

  // COMPARE PIPELINE
  // A read reaches the capture registers one cycle later, and their mismatch flags one cycle
  // after that. During a read, bist_data holds the expected value.
  logic [2:0] compare_valid;
  logic [2:0] compare_group [3];
  logic [1:0] compare_expect;

  always_ff @(posedge bist_clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_valid <= '0;
      compare_group[0] <= '0;
      compare_group[1] <= '0;
      compare_group[2] <= '0;
      compare_expect <= '0;
    end else begin
      compare_valid <= {compare_valid[1:0], (|bist_enable) & ~bist_write};
      compare_group[0] <= group;
      compare_group[1] <= compare_group[0];
      compare_group[2] <= compare_group[1];
      compare_expect <= {compare_expect[0], bist_data};
    end
  end

  assign bist_expect = compare_expect[1];

  // FAIL VECTOR
  logic [13:0] mismatch;

  for (genvar s = 0; s < 4; s++) begin : gen_store
    assign mismatch[3*s +: 3] = (compare_group[2] == 3'(s)) ? store_mismatch[3*s +: 3] : 3'd0;
  end
  assign mismatch[13:12] = (compare_group[2] == 3'd4) ? table_mismatch : 2'd0;

  always_ff @(posedge bist_clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_fail <= '0;
    end else if (bist_start) begin
      bist_fail <= '0;
    end else if (compare_valid[2]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
