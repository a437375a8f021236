// Phase table of one lane with its capture register.
module stw_phase_table (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // LANE PORT
  input  logic        line_active,
  input  logic        read_enable,
  input  logic [5:0]  read_address,

  // REGISTER PORT
  input  logic        request,
  input  logic        write,
  input  logic [5:0]  request_address,
  input  logic [63:0] write_data,

  output logic [63:0] read_data,

  // BIST
  input  logic        functional_mask,
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  // PORT MUX
  // The lane owns the table for the whole line, and the register side only while the engine is idle.
  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [63:0] macro_dout;
  logic        read_strobe;

  assign macro_enable = ~functional_mask & (line_active ? read_enable : request);
  assign macro_write = ~line_active & request & write;
  assign macro_address = line_active ? read_address : request_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= (macro_enable & ~macro_write) | (bist_enable & ~bist_write);
    end
  end

  // MACRO
  stw_sram_64x64 u_macro (
    .clock           (clock),
    .enable          (macro_enable),
    .write           (macro_write),
    .address         (macro_address),
    .write_data      (write_data),
    .read_data       (macro_dout),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data ({64{bist_data}})
  );

  // CAPTURE REGISTER
  logic capture_clock;

  stw_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (read_strobe),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_dout;
  end

  always_ff @(posedge clock) begin
    bist_mismatch <= |(read_data ^ {64{bist_expect}});
  end

endmodule
