// Row period numbering, skew windows and the line start decision.
module stw_row_align (
  input  logic        clock,
  input  logic        reset_n,

  // SENSOR CHANNELS
  input  logic [3:0]  sol_event,
  input  logic [11:0] buffer_ready,      // buffer b of sensor s in [3s+b]
  input  logic [23:0] buffer_period,     // buffer b of sensor s in [6s+2b+1:6s+2b]
  output logic [1:0]  sol_period,
  output logic        expire,
  output logic [1:0]  expire_period,

  // CONTROL
  input  logic        enable,
  input  logic [3:0]  stagger,

  // LINE PATH
  input  logic        line_reading,
  output logic        line_start,
  output logic        line_in_progress,
  output logic [7:0]  read_buffer,       // buffer of sensor s in [2s+1:2s]

  // FLAGS
  output logic [3:0]  flag_missing,
  output logic        flag_line_overrun
);

  // SKEW WINDOW
  logic       window_open;
  logic [4:0] window_age;
  logic [3:0] window_seen;
  logic [1:0] period;
  logic       opening;
  logic       closing;

  assign opening = (|sol_event) & ~window_open;
  assign closing = window_open & (window_age == 5'd16);

  assign sol_period = window_open ? period : period + 2'd1;

  // Periods are kept modulo 4. Opening a window retires the period three behind it, so the three
  // periods a sensor can still hold stay distinct.
  assign expire = opening;
  assign expire_period = period + 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      window_age <= '0;
      window_seen <= '0;
      period <= '0;
    end else if (opening) begin
      window_open <= 1'b1;
      window_age <= 5'd1;
      window_seen <= sol_event;
      period <= period + 2'd1;
    end else if (window_open) begin
      window_open <= ~closing;
      window_age <= window_age + 5'd1;
      window_seen <= window_seen | sol_event;
    end
  end

  // ROW LOOKUP
  // Candidate 0 is the newest period and candidate 1 the one before. Sensor s uses its row of the
  // candidate period, or of the period before if its stagger bit is set.
  logic [1:0] ready;
  logic [7:0] found_buffer [2];

  for (genvar c = 0; c < 2; c++) begin : gen_candidate
    logic [3:0] found;

    for (genvar s = 0; s < 4; s++) begin : gen_sensor
      logic [1:0] wanted;
      logic [2:0] match;

      assign wanted = period - 2'(c) - {1'b0, stagger[s]};
      for (genvar b = 0; b < 3; b++) begin : gen_buffer
        assign match[b] = buffer_ready[3*s + b] & (buffer_period[6*s + 2*b +: 2] == wanted);
      end
      assign found[s] = |match;
      assign found_buffer[c][2*s +: 2] = {match[2], match[1]};
    end

    assign ready[c] = &found;
  end

  // LINE DECISION
  // Each period is decided once, when its last row completes, and never after a newer one.
  logic decided_current;
  logic decided_previous;
  logic decide_current;
  logic decide_previous;
  logic decide;
  logic starting;

  assign decide_current = ready[0] & ~decided_current;
  assign decide_previous = ready[1] & ~ready[0] & ~decided_current & ~decided_previous;
  assign decide = decide_current | decide_previous;
  assign line_in_progress = line_start | line_reading;
  assign starting = decide & enable & ~line_in_progress;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      decided_current <= 1'b0;
      decided_previous <= 1'b0;
    end else if (opening) begin
      decided_current <= 1'b0;
      decided_previous <= decided_current | decide_current;
    end else begin
      decided_current <= decided_current | decide_current;
      decided_previous <= decided_previous | decide_previous;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_start <= 1'b0;
      read_buffer <= '0;
    end else begin
      line_start <= starting;
      if (starting) begin
        read_buffer <= decide_current ? found_buffer[0] : found_buffer[1];
      end
    end
  end

  // FLAGS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flag_missing <= '0;
      flag_line_overrun <= 1'b0;
    end else begin
      flag_missing <= closing ? ~(window_seen | sol_event) : 4'd0;
      flag_line_overrun <= decide & enable & line_in_progress;
    end
  end

endmodule
