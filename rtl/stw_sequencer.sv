// Column schedule of one output line and the flags that travel with each column.
module stw_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        line_start,
  input  logic        line_end,          // last beat of the line on the ports

  // CONFIGURATION
  input  logic [35:0] seam_start,
  input  logic [20:0] seam_width,
  input  logic [26:0] seam_step,

  // MAPPERS
  output logic [1:0]  map_load,
  output logic [1:0]  map_load_sensor,   // sensor whose start state lane 1 loads
  output logic [1:0]  map_advance,
  output logic [1:0]  map_step_two,
  output logic        map_take_other,    // lane 0 takes lane 1 stepped one column
  output logic        column_valid,

  // WINDOWS AND TAP SELECT
  output logic        position_valid,
  output logic [3:0]  lane_sensor,
  input  logic [1:0]  lane_underrun,
  output logic        window_underrun,

  // BLEND
  output logic        blend_seam,
  output logic        blend_beat,
  output logic        blend_sol,
  output logic        blend_eol,
  output logic [8:0]  blend_alpha,

  output logic        line_active,
  output logic        line_reading
);

  localparam logic [11:0] LINE_COLUMNS = 12'd3904;
  localparam int          BLEND_DEPTH  = 11;

  // COLUMN STATE
  // These registers describe the column cycle that the mappers reach one cycle later.
  logic        running;
  logic [11:0] column;               // lane 0 column
  logic        seam;
  logic [1:0]  region;               // sensor of lane 0
  logic [8:0]  alpha;

  // SEAM OF THE REGION
  logic [11:0] seam_begin;
  logic [11:0] seam_end;
  logic [8:0]  step;

  always_comb begin
    seam_begin = seam_start[11:0];
    seam_end = seam_start[11:0] + 12'(seam_width[6:0]);
    step = seam_step[8:0];
    if (region == 2'd1) begin
      seam_begin = seam_start[23:12];
      seam_end = seam_start[23:12] + 12'(seam_width[13:7]);
      step = seam_step[17:9];
    end else if (region[1]) begin
      seam_begin = seam_start[35:24];
      seam_end = seam_start[35:24] + 12'(seam_width[20:14]);
      step = seam_step[26:18];
    end
  end

  // NEXT COLUMN
  logic [11:0] next_column;
  logic        last;
  logic        enter;
  logic        leave;
  logic [9:0]  alpha_sum;
  logic [8:0]  next_alpha;

  assign next_column = column + (seam ? 12'd1 : 12'd2);
  assign last = next_column >= LINE_COLUMNS;
  assign enter = ~seam & (region != 2'd3) & (next_column >= seam_begin);
  assign leave = seam & (next_column >= seam_end);
  assign alpha_sum = 10'(alpha) + 10'(step);
  assign next_alpha = alpha_sum > 10'd256 ? 9'd256 : alpha_sum[8:0];

  // SCHEDULE
  // The first command after line_start holds lane 0 and steps lane 1, so that lane 1 starts
  // one column ahead of lane 0 on sensor 0.
  logic seam_load;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      column <= '0;
      seam <= 1'b0;
      region <= '0;
      alpha <= '0;
      map_advance <= '0;
      map_step_two <= '0;
      map_take_other <= 1'b0;
      map_load_sensor <= '0;
      seam_load <= 1'b0;
    end else begin
      map_advance <= '0;
      map_step_two <= '0;
      map_take_other <= 1'b0;
      map_load_sensor <= '0;
      seam_load <= 1'b0;

      if (line_start) begin
        running <= 1'b1;
        column <= '0;
        seam <= 1'b0;
        region <= '0;
        alpha <= '0;
        map_advance <= 2'b10;
      end else if (running & last) begin
        running <= 1'b0;
      end else if (running) begin
        column <= next_column;
        map_advance <= 2'b11;
        if (leave) begin
          seam <= 1'b0;
          region <= region + 2'd1;
          alpha <= '0;
          map_take_other <= 1'b1;
          map_step_two <= 2'b10;
        end else if (enter) begin
          seam <= 1'b1;
          alpha <= next_alpha;
          seam_load <= 1'b1;
          map_load_sensor <= region + 2'd1;
          map_step_two <= 2'b01;
        end else if (seam) begin
          alpha <= next_alpha;
        end else begin
          map_step_two <= 2'b11;
        end
      end
    end
  end

  assign map_load = {line_start | seam_load, line_start};

  // COLUMN FLAGS
  logic beat;
  logic sol;
  logic eol;

  assign beat = running & (~seam | column[0]);
  assign sol = beat & (column[11:1] == 11'd0);
  assign eol = beat & last;

  // POSITION FLAGS
  // Valid, seam and region reach the mappers one cycle after the column state and the windows
  // one cycle later.
  logic [3:0] position_delay [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      position_delay[0] <= '0;
      position_delay[1] <= '0;
    end else begin
      position_delay[0] <= {running, seam, region};
      position_delay[1] <= position_delay[0];
    end
  end

  assign column_valid = position_delay[0][3];
  assign position_valid = position_delay[1][3];
  assign lane_sensor = {position_delay[1][1:0] + 2'(position_delay[1][2]), position_delay[1][1:0]};

  // BLEND FLAGS
  logic [12:0] blend_delay [BLEND_DEPTH];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int stage = 0; stage < BLEND_DEPTH; stage++) begin
        blend_delay[stage] <= '0;
      end
    end else begin
      blend_delay[0] <= {seam & running, beat, sol, eol, alpha};
      for (int stage = 1; stage < BLEND_DEPTH; stage++) begin
        blend_delay[stage] <= blend_delay[stage - 1];
      end
    end
  end

  assign {blend_seam, blend_beat, blend_sol, blend_eol, blend_alpha} = blend_delay[BLEND_DEPTH - 1];

  // LINE STATUS
  // The next line may start once this one has stopped reading, while its last beats still drain,
  // so up to two lines can be in flight.
  logic [1:0] lines_in_flight;
  logic [2:0] drain_left;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lines_in_flight <= '0;
      drain_left <= '0;
      window_underrun <= 1'b0;
    end else begin
      lines_in_flight <= lines_in_flight + 2'(line_start) - 2'(line_end);
      window_underrun <= |lane_underrun;

      if (running) begin
        drain_left <= 3'd7;
      end else if (drain_left != 3'd0) begin
        drain_left <= drain_left - 3'd1;
      end
    end
  end

  assign line_active = lines_in_flight != 2'd0;

  // The last column uses its window seven cycles after the schedule ends.
  assign line_reading = running | (drain_left != 3'd0);

endmodule
