// Cubic column mapper of one lane.
module stw_mapper #(
  parameter int TAPS = 8
) (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_en,

  // STATE CONTROL
  input  logic               load,
  input  logic [1:0]         load_sensor,
  input  logic               advance,
  input  logic               step_two,
  input  logic               take_other,
  input  logic [767:0]       start_states,
  input  logic [191:0]       other_state,       // the other lane's state stepped one column
  output logic [191:0]       one_step_state,

  // POSITION PIPE
  input  logic               pipe_enable,
  input  logic               column_valid,
  output logic signed [12:0] low_index,         // lowest tap pixel of the column
  output logic               phase_read_enable,
  output logic [5:0]         phase_address
);

  localparam int HALF = (TAPS - 1) / 2;

  // STATE
  logic        state_clock;
  logic [47:0] x;
  logic [47:0] d1;
  logic [47:0] d2;
  logic [47:0] d3;

  stw_clock_gate u_state_gate (
    .clock       (clock),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // STEPS
  // Both step results are formed every cycle in their own adders, so the select is the only
  // logic behind the three-input sums.
  logic [191:0] two_step_state;
  logic [191:0] start_state;

  assign one_step_state = {d3, d2 + d3, d1 + d2, x + d1};
  assign two_step_state = {d3, d2 + (d3 << 1), d1 + (d2 << 1) + d3, x + (d1 << 1) + d2};
  assign start_state = start_states[192 * load_sensor +: 192];

  always_ff @(posedge state_clock) begin
    if (load) begin
      {d3, d2, d1, x} <= start_state;
    end else if (take_other) begin
      {d3, d2, d1, x} <= other_state;
    end else if (step_two) begin
      {d3, d2, d1, x} <= two_step_state;
    end else begin
      {d3, d2, d1, x} <= one_step_state;
    end
  end

  // POSITION PIPE
  // The phase table read is presented five cycles after the state, so that the coefficients
  // arrive with the taps.
  logic       pipe_clock;
  logic [5:0] phase_delay [4];
  logic [3:0] valid_delay;

  stw_clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    low_index <= {x[47], x[47:36]} - 13'(HALF);
    phase_delay[0] <= x[35:30];
    for (int stage = 1; stage < 4; stage++) begin
      phase_delay[stage] <= phase_delay[stage - 1];
    end
    phase_address <= phase_delay[3];
  end

  // The valid bits stay on the free clock, so that a reset clears them while the lane is idle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_delay <= '0;
      phase_read_enable <= 1'b0;
    end else begin
      valid_delay <= {valid_delay[2:0], column_valid};
      phase_read_enable <= valid_delay[3];
    end
  end

endmodule
