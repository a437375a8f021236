// Three row buffers of one sensor with their capture registers and read mux.
module stw_line_store (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [1:0]  write_buffer,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data,

  // READ PORT
  input  logic [1:0]  read_buffer,
  input  logic [32:0] buffer_count,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data,

  // BIST
  input  logic        functional_mask,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic [2:0]  bist_mismatch
);

  // ROLE MUX
  logic [2:0]  write_hit;
  logic [2:0]  macro_enable;
  logic [7:0]  macro_address [3];
  logic [47:0] macro_dout [3];
  logic [47:0] bist_word;
  logic [2:0]  read_strobe;       // macro m was read in the previous cycle
  logic        bist_read;

  assign bist_word = {48{bist_data}};
  assign bist_read = bist_enable & ~bist_write;

  for (genvar m = 0; m < 3; m++) begin : gen_role
    logic read_hit;

    assign write_hit[m] = write_enable & (write_buffer == 2'(m));
    assign read_hit = read_enable & (read_buffer == 2'(m));
    assign macro_enable[m] = ~functional_mask & (write_hit[m] | read_hit);
    assign macro_address[m] = write_hit[m] ? write_address : read_address;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_strobe[m] <= 1'b0;
      end else begin
        read_strobe[m] <= (macro_enable[m] & ~write_hit[m]) | bist_read;
      end
    end
  end

  // MACROS
  stw_sram_256x48 u_macro0 (
    .clock           (clock),
    .enable          (macro_enable[0]),
    .write           (write_hit[0]),
    .address         (macro_address[0]),
    .write_data      (write_data),
    .read_data       (macro_dout[0]),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_word)
  );

  stw_sram_256x48 u_macro1 (
    .clock           (clock),
    .enable          (macro_enable[1]),
    .write           (write_hit[1]),
    .address         (macro_address[1]),
    .write_data      (write_data),
    .read_data       (macro_dout[1]),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_word)
  );

  stw_sram_256x48 u_macro2 (
    .clock           (clock),
    .enable          (macro_enable[2]),
    .write           (write_hit[2]),
    .address         (macro_address[2]),
    .write_data      (write_data),
    .read_data       (macro_dout[2]),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_word)
  );

  // CAPTURE REGISTERS
  // DOUT settles late in the cycle, so each macro output goes straight into its own register.
  logic [47:0] capture [3];

  for (genvar m = 0; m < 3; m++) begin : gen_capture
    logic        capture_clock;
    logic [47:0] captured;

    stw_clock_gate u_capture_gate (
      .clock       (clock),
      .enable      (read_strobe[m]),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= macro_dout[m];
    end

    assign capture[m] = captured;

    always_ff @(posedge clock) begin
      bist_mismatch[m] <= |(capture[m] ^ {48{bist_expect}});
    end
  end

  // READ PIPELINE
  // The buffer index travels with each read, so reads still in flight when the next line
  // starts finish from their own buffer.
  logic [1:0] read_valid;
  logic [7:0] address_delay [2];
  logic [1:0] buffer_delay [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], read_enable & ~functional_mask};
    end
  end

  always_ff @(posedge clock) begin
    address_delay[0] <= read_address;
    address_delay[1] <= address_delay[0];
    buffer_delay[0] <= read_buffer;
    buffer_delay[1] <= buffer_delay[0];
  end

  // READ MUX
  logic [47:0] selected;
  logic [10:0] row_count;
  logic [47:0] masked;
  logic        output_clock;

  assign selected = buffer_delay[1][1] ? capture[2] : (buffer_delay[1][0] ? capture[1] : capture[0]);
  assign row_count = buffer_delay[1][1] ? buffer_count[32:22] : (buffer_delay[1][0] ? buffer_count[21:11] : buffer_count[10:0]);

  // Pixels at or beyond the row count were never delivered and read as zero.
  for (genvar n = 0; n < 4; n++) begin : gen_mask
    assign masked[12*n +: 12] = ({1'b0, address_delay[1], 2'(n)} < row_count) ? selected[12*n +: 12] : 12'd0;
  end

  stw_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (read_valid[1]),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    read_data <= masked;
  end

endmodule
