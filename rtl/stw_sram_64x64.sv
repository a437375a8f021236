// Single-port 64x64 SRAM macro with its BIST port.
module stw_sram_64x64 (
  input  logic        clock,

  // FUNCTIONAL PORT
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // BIST PORT
  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [5:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  // A write holds the read enables low, so DOUT keeps the last word read instead of writing through.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_select),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
