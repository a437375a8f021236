// Skew windows, the rows of each line and the line start decision.
module stw_row_align (
  input  logic        clock,
  input  logic        reset_n,

  // SENSOR CHANNELS
  input  logic [3:0]  sol_event,
  output logic        window_opening,
  input  logic [11:0] buffer_complete,   // buffer b of sensor s in [3s+b]
  input  logic [11:0] buffer_taken,      // buffer b of sensor s in [3s+b]
  input  logic [7:0]  current_buffer,    // buffer of sensor s in [2s+1:2s]
  input  logic [3:0]  current_stored,
  input  logic [7:0]  previous_buffer,
  input  logic [3:0]  previous_stored,
  input  logic        invalidate,
  output logic        claim_busy,
  output logic [7:0]  claim_buffer,

  // CONTROL
  input  logic        enable,
  input  logic [3:0]  stagger,

  // LINE PATH
  input  logic        line_reading,
  output logic        line_start,
  output logic [7:0]  read_buffer,

  // FLAGS
  output logic [3:0]  flag_missing,
  output logic        flag_line_overrun
);

  // SKEW WINDOW
  logic       window_open;
  logic [4:0] window_age;
  logic [3:0] window_seen;
  logic       closing;

  assign window_opening = (|sol_event) & ~window_open;
  assign closing = window_open & (window_age == 5'd16);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_open <= 1'b0;
      window_age <= '0;
      window_seen <= '0;
    end else if (window_opening) begin
      window_open <= 1'b1;
      window_age <= 5'd1;
      window_seen <= sol_event;
    end else if (window_open) begin
      window_open <= ~closing;
      window_age <= window_age + 5'd1;
      window_seen <= window_seen | sol_event;
    end
  end

  // LINE ROWS
  // Each sensor channel keeps its last stored row of the newest window and of the window before.
  // From the cycle after a window closes until the next one opens, the line of the newest window
  // takes those rows as STAGGER selects them, so a STAGGER write in that time applies. With every
  // bit set, the line takes only rows of the newest window, since its line is then the next one.
  logic       newest_open;
  logic       newest_decided;
  logic [3:0] use_previous;
  logic [3:0] newest_stored;
  logic [7:0] newest_buffer;
  logic       newest_complete;

  assign use_previous = (stagger == 4'hF) ? 4'h0 : stagger;

  for (genvar s = 0; s < 4; s++) begin : gen_newest
    assign newest_stored[s] = use_previous[s] ? previous_stored[s] : current_stored[s];
    assign newest_buffer[2*s +: 2] = use_previous[s] ? previous_buffer[2*s +: 2] : current_buffer[2*s +: 2];
  end

  // Buffer numbers run from 0 to 2.
  function automatic logic [3:0] buffer_pick(input logic [11:0] buffers, input logic [7:0] select);
    logic [3:0] picked;
    for (int s = 0; s < 4; s++) begin
      case (select[2*s +: 2])
        2'd0:    picked[s] = buffers[3*s];
        2'd1:    picked[s] = buffers[3*s + 1];
        default: picked[s] = buffers[3*s + 2];
      endcase
    end
    return picked;
  endfunction

  assign newest_complete = newest_open & ~newest_decided & (&newest_stored)
                         & (&buffer_pick(buffer_complete, newest_buffer));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      newest_open <= 1'b0;
      newest_decided <= 1'b0;
    end else if (closing) begin
      newest_open <= 1'b1;
      newest_decided <= 1'b0;
    end else if (window_opening) begin
      newest_open <= 1'b0;
    end else if (newest_complete) begin
      newest_decided <= 1'b1;
    end
  end

  // HELD LINES
  // A line whose rows still run when the next window opens is held with the rows chosen then, the
  // older of two in slot 0. A line all stored while an older one waits must be the next window's
  // line and take the older line's running rows as previous rows, since a start of line would end
  // such a row, so at most two lines wait and the newer completes no earlier. Two are needed only
  // after a STAGGER write. A start of line that takes a held buffer ends that line one cycle later,
  // when the buffer's complete bit is already clear.
  logic        hold;
  logic [1:0]  held_valid;
  logic [15:0] held_buffer;             // slot k in [8k+7:8k]
  logic [1:0]  held_complete;
  logic [1:0]  held_kept;
  logic [11:0] taken_last;

  assign hold = window_opening & newest_open & ~newest_decided & ~newest_complete & (&newest_stored);

  for (genvar k = 0; k < 2; k++) begin : gen_held
    assign held_complete[k] = held_valid[k] & (&buffer_pick(buffer_complete, held_buffer[8*k +: 8]));
    assign held_kept[k] = held_valid[k] & ~held_complete[k]
                        & ~(|buffer_pick(taken_last, held_buffer[8*k +: 8]));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      taken_last <= '0;
    end else begin
      taken_last <= buffer_taken;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= '0;
      held_buffer <= '0;
    end else if (invalidate) begin
      held_valid <= '0;
    end else if (held_kept[0]) begin
      held_valid[1] <= hold | held_kept[1];
      if (hold) begin
        held_buffer[15:8] <= newest_buffer;
      end
    end else if (held_kept[1]) begin
      held_valid <= {hold, 1'b1};
      held_buffer[7:0] <= held_buffer[15:8];
      if (hold) begin
        held_buffer[15:8] <= newest_buffer;
      end
    end else begin
      held_valid <= {1'b0, hold};
      if (hold) begin
        held_buffer[7:0] <= newest_buffer;
      end
    end
  end

  // LINE DECISION
  // The oldest complete line is decided first. Another one complete in the same cycle finds it
  // starting and is dropped. A start of line in the decision cycle already sees the line's
  // buffers as being read.
  logic       decide;
  logic       decide_second;
  logic       line_in_progress;
  logic       starting;
  logic [7:0] found_buffer;

  assign decide = (|held_complete) | newest_complete;
  assign decide_second = (&held_complete) | ((|held_complete) & newest_complete);
  assign found_buffer = held_complete[0] ? held_buffer[7:0]
                      : held_complete[1] ? held_buffer[15:8] : newest_buffer;
  assign line_in_progress = line_start | line_reading;
  assign starting = decide & enable & ~line_in_progress;
  assign claim_busy = starting | line_in_progress;
  assign claim_buffer = starting ? found_buffer : read_buffer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_start <= 1'b0;
      read_buffer <= '0;
    end else begin
      line_start <= starting;
      if (starting) begin
        read_buffer <= found_buffer;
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
      flag_line_overrun <= enable & ((decide & line_in_progress) | decide_second);
    end
  end

endmodule
