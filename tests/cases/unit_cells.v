module stw(pclk, prst_n, sensor_pixel, out_pixel);
  input pclk;
  input prst_n;
  input [1:0] sensor_pixel;
  output [1:0] out_pixel;
  wire \u_line_path.u_blend.sum[0] ;
  wire \u_memory_side.u_sensor0.pixel_port[0] ;
  wire _00001_;
  wire _00002_;
  wire _00003_;
  sg13g2_dfrbpq_1 \u_memory_side.u_sensor0.pixel_port[0]$_DFF_PP0_  (
    .Q(\u_memory_side.u_sensor0.pixel_port[0] ),
    .CLK(pclk),
    .D(sensor_pixel[0]),
    .RESET_B(prst_n)
  );
  sg13g2_xor2_1 _00004_ (
    .X(_00001_),
    .A(\u_memory_side.u_sensor0.pixel_port[0] ),
    .B(sensor_pixel[1])
  );
  sg13g2_inv_1 _00005_ (
    .Y(_00002_),
    .A(_00001_)
  );
  sg13g2_dfrbpq_1 \u_line_path.u_blend.sum[0]$_DFF_PP0_  (
    .Q(\u_line_path.u_blend.sum[0] ),
    .CLK(pclk),
    .D(_00002_),
    .RESET_B(prst_n)
  );
  sg13g2_buf_2 _00006_ (
    .X(_00003_),
    .A(\u_line_path.u_blend.sum[0] )
  );
  sg13g2_nand2_1 _00007_ (
    .Y(out_pixel[1]),
    .A(_00003_),
    .B(\u_memory_side.u_sensor0.pixel_port[0] )
  );
  assign out_pixel[0] = _00003_;
endmodule
