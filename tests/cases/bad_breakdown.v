module stw (clock, data, result);
 input clock;
 input data;
 output result;
 wire inner;

 sg13g2_buf_2 _00001_ (.A(data),
    .X(inner));
 sg13g2_dfrbpq_1 \u_regs.state$_DFF_PP0_  (.CLK(clock),
    .D(inner),
    .Q(result),
    .RESET_B(1'b1));
endmodule
