// One sensor channel: port registers, row tracking, word packer and row buffer state.
module stw_sensor_in (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // SENSOR PORT
  input  logic [11:0] pixel_in,
  input  logic        valid_in,
  input  logic        sol_in,
  input  logic [11:0] offset,

  // ROW ALIGNMENT
  output logic        sol_event,
  input  logic        window_opening,
  input  logic        claim_busy,
  input  logic [1:0]  claim_buffer,
  output logic [2:0]  buffer_complete,
  output logic [2:0]  buffer_taken,
  output logic [32:0] buffer_count,      // pixel count of buffer b in [11b+10:11b]
  output logic [1:0]  current_buffer,
  output logic        current_stored,
  output logic [1:0]  previous_buffer,
  output logic        previous_stored,

  // BIST
  input  logic        bist_start,
  input  logic        bist_busy,

  // WRITE PORT
  output logic        write_enable,
  output logic [1:0]  write_buffer,
  output logic [7:0]  write_address,
  output logic [47:0] write_data,

  // FLAGS
  output logic        flag_short,
  output logic        flag_long,
  output logic        flag_row_overrun
);

  // PORT REGISTERS
  logic [11:0] pixel_port;
  logic        valid;
  logic        sol;

  always_ff @(posedge clock) begin
    pixel_port <= pixel_in;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
      sol <= 1'b0;
    end else begin
      valid <= valid_in;
      sol <= valid_in & sol_in;
    end
  end

  assign sol_event = sol;

  // DARK LEVEL
  // Subtraction and clamp sit behind the port register, in the packer's cycle, so that the sensor
  // inputs see a register and nothing else. A pixel takes the offset of the cycle after its edge.
  logic [11:0] pixel;
  logic [12:0] difference;        // borrow in bit 12

  assign difference = {1'b0, pixel_port} - {1'b0, offset};
  assign pixel = difference[12] ? 12'd0 : difference[11:0];

  // ROW TRACKING
  logic        in_row;
  logic        storing;           // the current row has a buffer
  logic [10:0] pixel_count;       // pixels of the current row so far
  logic [10:0] elapsed;           // cycles since its start of line
  logic        continuing;
  logic        row_end;
  logic        last_pixel;
  logic [1:0]  slot_after;        // pixel count modulo 4 after this cycle

  assign continuing = valid & in_row & ~sol;
  assign last_pixel = continuing & (pixel_count == 11'd1023);
  assign slot_after = pixel_count[1:0] + {1'b0, continuing};

  // The row also ends in the cycle of a new start of line, whose pixel belongs to the new row.
  assign row_end = in_row & (sol | (elapsed == 11'd2046) | last_pixel);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_row <= 1'b0;
      pixel_count <= '0;
      elapsed <= '0;
    end else begin
      in_row <= sol | (in_row & ~row_end);
      if (sol) begin
        pixel_count <= 11'd1;
        elapsed <= 11'd1;
      end else if (in_row) begin
        pixel_count <= pixel_count + {10'd0, continuing};
        elapsed <= elapsed + 11'd1;
      end
    end
  end

  // BUFFER ROTATION
  logic [1:0] write_pointer;
  logic [1:0] next_buffer;
  logic       overrun;
  logic       take;

  assign next_buffer = (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
  assign overrun = sol & claim_busy & (next_buffer == claim_buffer);
  assign take = sol & ~overrun & ~bist_start & ~bist_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      storing <= 1'b0;
    end else if (sol) begin
      storing <= take;
      if (take) begin
        write_pointer <= next_buffer;
      end
    end
  end

  // ROWS OF THE WINDOWS
  // The rows that the sensor stored last in the current skew window and in the window before. The
  // third row stored after a row takes its buffer back.
  assign current_buffer = write_pointer;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_stored <= 1'b0;
      previous_stored <= 1'b0;
      previous_buffer <= '0;
    end else if (bist_start) begin
      current_stored <= 1'b0;
      previous_stored <= 1'b0;
    end else if (window_opening) begin
      current_stored <= take;
      previous_stored <= current_stored;
      previous_buffer <= write_pointer;
    end else if (take) begin
      current_stored <= 1'b1;
      previous_stored <= previous_stored & (next_buffer != previous_buffer);
    end
  end

  // BUFFER STATE
  logic [2:0]  finishing;
  logic [10:0] final_count;
  logic        final_pixel;

  // The count of a finished row reaches its buffer one cycle after the complete bit, to keep the
  // count adder out of the row end logic. The line path reads it no earlier than three cycles later.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      final_count <= '0;
      final_pixel <= 1'b0;
    end else if (row_end) begin
      final_count <= pixel_count;
      final_pixel <= continuing;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : gen_buffer
    logic finished;

    assign buffer_taken[b] = take & (next_buffer == 2'(b));
    assign finished = storing & row_end & (write_pointer == 2'(b));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        finishing[b] <= 1'b0;
      end else begin
        finishing[b] <= finished;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        buffer_complete[b] <= 1'b0;
        buffer_count[11*b +: 11] <= '0;
      end else begin
        if (buffer_taken[b]) begin
          buffer_complete[b] <= 1'b0;
        end else if (finished) begin
          buffer_complete[b] <= 1'b1;
        end

        if (finishing[b]) begin
          buffer_count[11*b +: 11] <= final_count + {10'd0, final_pixel};
        end
      end
    end
  end

  // WORD PACKER
  logic        accept;
  logic [1:0]  slot;
  logic        write_now;
  logic [47:0] merged;
  logic        pack_clock;
  logic        word_clock;
  logic [35:0] assembly;          // pixels 0 to 2 of the word being filled

  assign accept = sol | continuing;
  assign slot = sol ? 2'd0 : pixel_count[1:0];

  // A row that ends inside a word writes the partial word, and the read side zeroes the rest.
  assign write_now = storing & ((continuing & (pixel_count[1:0] == 2'd3))
                              | (row_end & (slot_after != 2'd0)));

  for (genvar n = 0; n < 3; n++) begin : gen_merge
    assign merged[12*n +: 12] = (continuing & (pixel_count[1:0] == 2'(n))) ? pixel : assembly[12*n +: 12];
  end
  assign merged[47:36] = pixel;

  stw_clock_gate u_pack_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clock (pack_clock)
  );

  always_ff @(posedge pack_clock) begin
    for (int n = 0; n < 3; n++) begin
      if (slot == 2'(n)) begin
        assembly[12*n +: 12] <= pixel;
      end
    end
  end

  // WRITE REGISTERS
  stw_clock_gate u_word_gate (
    .clock       (clock),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    write_buffer <= write_pointer;
    write_address <= pixel_count[9:2];
    write_data <= merged;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_now;
    end
  end

  // FLAGS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flag_short <= 1'b0;
      flag_long <= 1'b0;
      flag_row_overrun <= 1'b0;
    end else begin
      flag_short <= row_end & ~last_pixel;
      flag_long <= valid & ~in_row & ~sol;
      flag_row_overrun <= overrun;
    end
  end

endmodule
